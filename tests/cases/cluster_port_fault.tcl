# Damaged top copy for the cluster port check

# Run as: openroad -exit -no_init tests/cases/cluster_port_fault.tcl with FAULT_IN and FAULT_OUT set
read_db $::env(FAULT_IN)
set block [ord::get_db_block]

proc find_pin {instance pin} {
  set iterm [$::block findITerm "$instance/$pin"]
  if {$iterm eq "NULL"} {
    error "fault: no pin $instance/$pin"
  }
  return $iterm
}

# Hang a buffer input on the net of cluster2_cp_out[10]. The flow marks the cluster port nets
# don't-touch, so the mark is cleared on every net that is damaged here.
set net [[find_pin u_tile2 {cp_out[10]}] getNet]
$net setDoNotTouch 0
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffer [odb::dbInst_create $block $master fault_buffer]
[$buffer findITerm A] connect $net
puts "fault: buffer fault_buffer added on net [$net getName]"

# Swap obs_in[3] of tiles 1 and 6 between their nets
set pin1 [find_pin u_tile1 {obs_in[3]}]
set pin6 [find_pin u_tile6 {obs_in[3]}]
set net1 [$pin1 getNet]
set net6 [$pin6 getNet]
$net1 setDoNotTouch 0
$net6 setDoNotTouch 0
$pin1 disconnect
$pin6 disconnect
$pin1 connect $net6
$pin6 connect $net1
puts "fault: swapped u_tile1/obs_in\[3\] and u_tile6/obs_in\[3\] between their nets"

# Disconnect the port cluster5_chan_se
set port [$block findBTerm cluster5_chan_se]
if {$port eq "NULL"} {
  error "fault: no port cluster5_chan_se"
}
[$port getNet] setDoNotTouch 0
$port disconnect
puts "fault: disconnected port cluster5_chan_se"

write_db $::env(FAULT_OUT)
