# The clock tree check of the stage checks, on one database (STAGE_IN): exits 1 and prints a
# FAIL line for each clock pin that no built tree reaches.
read_db $::env(STAGE_IN)
source flow/check_trees.tcl
set problems [check_trees]
foreach line $problems {
    puts "FAIL  $line"
}
if {[llength $problems]} {
    exit 1
}
puts "pass  every register and macro clock pin is on a built tree"
