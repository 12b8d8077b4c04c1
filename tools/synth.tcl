# Synthesis of dprx at the slow corner, driven by tools.mk
set files_list  $::env(SYNTH_FILES)
set sdc         $::env(SYNTH_SDC)
set netlist     $::env(SYNTH_NETLIST)
set stages      $::env(SYNTH_STAGES)
set reports     $::env(SYNTH_REPORTS)

# libraries: standard cells first, since the first sets the units
read_liberty $::env(SYNTH_CELL_LIB)
read_liberty $::env(SYNTH_SRAM_LIB)
read_lef $::env(SYNTH_TECH_LEF)
read_lef $::env(SYNTH_CELL_LEF)
read_lef $::env(SYNTH_SRAM_LEF)

# barred cells, one reason each in tools/README.rst
set_dont_use [split $::env(SYNTH_DONT_USE)]

# sources from the file list, paths relative to the project
set sources {}
set handle [open $files_list]
foreach line [split [read $handle] "\n"] {
    set line [string trim [regsub {//.*|#.*} $line ""]]
    if {$line ne ""} {
        lappend sources $line
    }
}
close $handle
read_rtl -top dprx {*}$sources

# registers pair by name with the RTL, for the sign-off register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# optimised across module borders, but each cell keeps its module's path in its name
set_keep_hierarchy -all -across
set_thread_count $::env(SYNTH_THREADS)

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc

synthesize -stages $stages

report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_checks -group_path_count 20 > $reports/synth_paths.txt
write_netlist -flat -paths $netlist
