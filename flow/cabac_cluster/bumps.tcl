# bump sites on a 50 um pitch, VDD and VSS alternating; the two columns either side of
# the keep-out's centre line and the two lowest rows hold the PLL's four sites
set bump_pitch 50.0
set bump_size 16.0

proc bump_sites {die_width die_height} {
    global bump_pitch bump_size
    set centre [expr {$die_width / 2}]
    set first_x [expr {$centre - $bump_pitch / 2 - $bump_pitch * floor(($centre - $bump_pitch / 2 - $bump_size / 2) / $bump_pitch)}]
    set sites {}
    for {set column 0} {$first_x + $column * $bump_pitch + $bump_size / 2 <= $die_width} {incr column} {
        set x [expr {$first_x + $column * $bump_pitch}]
        for {set row 0} {$bump_pitch / 2 + $row * $bump_pitch + $bump_size / 2 <= $die_height} {incr row} {
            set y [expr {$bump_pitch / 2 + $row * $bump_pitch}]
            set rail [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
            set pll [expr {abs($x - $centre) < $bump_pitch && $row < 2}]
            lappend sites [list $x $y $rail $pll]
        }
    }
    return $sites
}
