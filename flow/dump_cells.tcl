# Every instance of one stage's database: name, master and area in um2, one line each, for
# scripts/cell_census.py. The caller sets CENSUS_ODB and CENSUS_OUT.
read_db $::env(CENSUS_ODB)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set handle [open $::env(CENSUS_OUT) w]
puts $handle "# cells of [file tail $::env(CENSUS_ODB)]: [llength [$block getInsts]]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    puts $handle [format "%s %s %.4f" [$inst getName] [$master getName] \
                    [expr {double([$master getWidth]) * [$master getHeight] / $scale}]]
}
close $handle
