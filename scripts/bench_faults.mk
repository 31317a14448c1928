# Bench faults: one-line RTL faults that the top bench must catch at the ports of lbist_top
#
# Each tests/cases/bench_fault_*.patch names the run that must fail ("Expected failing run:
# test=NAME"). The target copies the tracked files of the working tree into its own folder per
# fault, applies the fault there, and runs the sign-off command's bench check on that copy. It
# fails when a patch does not apply, when the bench passes on a fault, or when the expected run
# is not among the failing runs.

BENCH_FAULTS := $(sort $(wildcard tests/cases/bench_fault_*.patch))
BENCH_FAULTS_DIR = build/bench-faults

.PHONY: bench-faults

bench-faults:
	@test -n "$(BENCH_FAULTS)" || { echo "bench-faults: no fault in tests/cases"; exit 1; }
	rm -rf $(BENCH_FAULTS_DIR)
	mkdir -p $(BENCH_FAULTS_DIR)
	pids=""
	for patch in $(BENCH_FAULTS); do
	  name=$$(basename $$patch .patch)
	  copy=$(BENCH_FAULTS_DIR)/$$name/tree
	  mkdir -p $$copy
	  git ls-files -z | grep -zv '^runs/' | tar cf - --null -T - | tar xf - -C $$copy
	  ( cd $$copy && git apply $(CURDIR)/$$patch )
	  ( cd $$copy && $(SIGNOFF) run signoff/lbist_top.toml --only design,bench --out ../signoff ) \
	    > $(BENCH_FAULTS_DIR)/$$name/bench.log 2>&1 &
	  pids="$$pids $$!"
	done
	wait $$pids || true
	bad=0
	for patch in $(BENCH_FAULTS); do
	  name=$$(basename $$patch .patch)
	  log=$(BENCH_FAULTS_DIR)/$$name/bench.log
	  run=$$(sed -n 's/.*Expected failing run: \(test=[a-z0-9_]*\).*/\1/p' $$patch)
	  if [ -z "$$run" ]; then
	    echo "bench-faults: $$name names no expected failing run"; bad=1; continue
	  fi
	  if ! grep -q "^PASS  design" $$log; then
	    echo "bench-faults: $$name: the design check did not pass on the faulted copy"; tail -n 5 $$log; bad=1
	  elif grep -q "^PASS  bench" $$log || ! grep -q "^FAIL  bench" $$log; then
	    echo "bench-faults: $$name: the bench did not fail on the fault"; tail -n 5 $$log; bad=1
	  elif ! grep -q "fail run/$$run:" $$log; then
	    echo "bench-faults: $$name: run $$run did not fail"; grep "fail run/" $$log; bad=1
	  else
	    echo "bench-faults: $$name: caught by run $$run"
	    grep "fail run/$$run:" $$log | cut -c1-240
	  fi
	done
	exit $$bad
