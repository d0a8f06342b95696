# turns the first macro by 90 degrees and moves the clock pin from the south edge to the west edge
read_lef $::env(TECH_LEF)
foreach file [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $file
}
read_def $::env(DESIGN)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    puts "broken: [$inst getName] turned to R90"
    break
  }
}

set pin [lindex [[$block findBTerm clk] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
odb::dbBox_create $pin $layer 0 $middle [$layer getWidth] [expr {$middle + [$layer getWidth]}]
puts "broken: clk moved to the west edge"

write_def $::env(BROKEN)
