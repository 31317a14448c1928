# Top ECO: read a SPEF of the flat top at the slow and fast corners
#
# Read as written, with / as the divider. The | divider that the ECO scripts used before left 853
# drivers unannotated and 93 partly so (1,775 STA-1648 and STA-1650 lines) where / leaves 466 and
# none, on run top-route-8's final SPEF (runs/top_eco_2.rst).
proc eco_read_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
