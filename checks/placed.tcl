# constraints, macros and supplies of a placed level, in the router with the flow's environment;
# fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro
# or an unconnected supply
source [file join [file dirname [info script]] .. flow setup.tcl]
read_db $out_dir/3_place.odb
load_timing

set passed 0
set failed 0
proc judge {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "pass: $name ($detail)"
    } else {
        incr failed
        puts "FAIL: $name ($detail)"
    }
}
proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

check_setup -verbose > $out_dir/check_setup.rpt
set gaps [regexp -all -inline -line {^Warning: There (?:are|is) .*$} [read_text $out_dir/check_setup.rpt]]
judge constrained [expr {[llength $gaps] == 0}] [expr {[llength $gaps] == 0 ? "check_setup is clean" : [lindex $gaps 0]}]

# every constraint of the flow's reading matched something
set unmatched [regexp -all -line {(not found|matches nothing|no match)} [read_text $::env(FLOW_LOG)]]
judge constraints_match [expr {$unmatched == 0}] "$unmatched unmatched names in the flow's reading of the constraints"

set block_db [ord::get_db_block]
set die [$block_db getDieArea]
set illegal {}
set macros {}
foreach inst [$block_db getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macros [list $inst $box]
    if {![$inst isPlaced] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend illegal [$inst getName]
    }
}
foreach first $macros {
    foreach second $macros {
        lassign $first inst_a a
        lassign $second inst_b b
        if {[string compare [$inst_a getName] [$inst_b getName]] >= 0} continue
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend illegal "[$inst_a getName] overlaps [$inst_b getName]"
        }
    }
}
judge macros [expr {[llength $illegal] == 0}] "[llength $macros] macros, [llength $illegal] outside the die or overlapping [lrange $illegal 0 2]"
judge placement [expr {![catch {check_placement}]}] "check_placement"

foreach net {VDD VSS} {
    set faults $out_dir/grid_$net.rpt
    file delete $faults
    set ok [expr {![catch {check_power_grid -net $net -error_file $faults}]}]
    judge supply_$net [expr {$ok && ![file exists $faults]}] "check_power_grid"
}
set unconnected 0
foreach inst [$block_db getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
judge supply_pins [expr {$unconnected == 0}] "$unconnected supply pins on no net"

puts "placed: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
