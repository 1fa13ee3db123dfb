# Instance boxes for the layout picture

read_db $::env(PICTURE_DB)
set out [open $::env(PICTURE_TSV) w]
set block [ord::get_db_block]
set die [$block getDieArea]
puts $out "die\t-\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
  puts $out "$kind\t[$inst getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
}
close $out
