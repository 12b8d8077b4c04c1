# Simulator commands of the checks. tests/checks.mk names only the variables below.

SIM_THREADS ?= 4
SIM_SEED    ?= 1

# $(call simulate,TOP,ARGUMENTS): compiles and runs in four states, and exits 1
# on $error, $fatal or a failed assertion
simulate = poppy sim --threads $(SIM_THREADS) --seed $(SIM_SEED) --top $(1) $(2)

# The same for a netlist of kit cells, with the cells' timing paths and checks
# off and 1 ns units for files without a timescale, as the netlist is
simulate_netlist = poppy sim -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) --seed $(SIM_SEED) \
                   --top $(1) $(2)

# $(call activity,FILE,SCOPE,START_NS): SAIF of the nets of SCOPE (a dotted path)
# from START_NS to the end of the run. The simulator counts the start in the
# run's time precision, which the kit's cell models set to 1 ps, so START_NS
# must be a whole number of nanoseconds.
activity = --activity $(1) --activity-scope $(2) --activity-from $(3)000

# $(call simulate_timed,TOP,SDF,REPORT,ARGUMENTS): a netlist with the kit's timing models and the
# delays of SDF on TOP.bench.dut. The SDF holds one corner, so its maximum is taken. Without
# -tchk_xgen a timing check only reports: each violation goes into REPORT and the flop keeps
# the value it takes.
simulate_timed = poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS) --seed $(SIM_SEED) --top $(1) \
                 -sdf max:$(1).bench.dut=$(2) -tchk_report $(3) $(4)

# $(call timing_violations,REPORT): the violations of REPORT, a line each of instance, check and
# time in ps; fails on a report it cannot read
timing_violations = awk -F '\t' 'NR == 1 { if ($$2 != "instance" || $$4 != "check" || $$1 != "t") exit 1; next } \
                    NF != 8 { exit 1 } { print $$2, $$4, $$1 } END { if (NR == 0) exit 1 }' $(1)

# $(call sdf_applied,LOG): fails unless the run's SDF matched every cell of its scope and left
# no net unresolved
sdf_applied = grep -Eq '^\[sdf\] .*cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\);.* 0 unresolved\);.*parse errors 0;' $(1)

# $(call sim_define,NAME): a macro defined for every file of the run
sim_define = +define+$(1)
