# A speed grade drops in for its release: every signal pin of the floorplan takes the
# name's layer, shape and place from the release's routed DEF (PIN_DEF), and the run fails
# on a pin that either side lacks. Supply pins come from the grid, which the outline fixes.
source [file join [file dirname [info script]] .. setup.tcl]
read_db $out_dir/2_floorplan.odb
set block_db [ord::get_db_block]
set tech [ord::get_db_tech]

set channel [open $::env(PIN_DEF)]
set text [read $channel]
close $channel
set start [string first "\nPINS " $text]
set end [string first "\nEND PINS" $text]
if {$start < 0 || $end < 0} {
    error "release_pins: no PINS section in $::env(PIN_DEF)"
}
set release {}
set section [string map [list "\n    - " "\x01"] [string range $text $start $end]]
foreach entry [split $section "\x01"] {
    # an entry: NAME + NET ... + LAYER L ( x1 y1 ) ( x2 y2 ) + PLACED ( x y ) N ;
    if {![regexp {^(\S+) \+ NET } $entry -> name]} continue
    if {[string match "*+ SPECIAL*" $entry]} continue
    set shapes [regexp -all -inline {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry]
    if {![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $entry -> status x y orient]} {
        error "release_pins: $name has no place in $::env(PIN_DEF)"
    }
    if {$orient ne "N" || [llength $shapes] != 6} {
        error "release_pins: $name is not one shape facing N in $::env(PIN_DEF)"
    }
    dict set release $name [list {*}[lrange $shapes 1 5] $x $y]
}

set copied 0
foreach bterm [$block_db getBTerms] {
    if {[[$bterm getNet] isSpecial]} continue
    set name [$bterm getName]
    if {![dict exists $release $name]} {
        error "release_pins: $name is not a pin of the release"
    }
    lassign [dict get $release $name] layer_name x1 y1 x2 y2 x y
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
        error "release_pins: $name is on $layer_name, which the technology lacks"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $bpin setPlacementStatus PLACED
    dict unset release $name
    incr copied
}
if {[dict size $release] > 0} {
    error "release_pins: [dict size $release] pins of the release are not in the design, [lindex [dict keys $release] 0] first"
}
puts "release_pins: $copied signal pins as in the release"
write_db $out_dir/2_floorplan.odb
write_def $out_dir/2_floorplan.def
