# Dont-touch state of the spare cells

set database $::env(SPARE_ODB)
set output $::env(SPARE_DONT_TOUCH)

read_db $database
set block [ord::get_db_block]

# one row for each spare instance, in the database's order
# The table is written under another name and renamed at the end, so that a session that stops
# early leaves no table behind.
set partial $output.partial
set table [open $partial w]
puts $table [join {instance master dont_touch} \t]
set spares 0
set kept 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set flag [expr {[$inst isDoNotTouch] ? 1 : 0}]
  puts $table [join [list [$inst getName] [[$inst getMaster] getName] $flag] \t]
  incr spares
  incr kept $flag
}
close $table
file rename -force $partial $output

puts "spare dont_touch: $spares spare instances in $database, $kept with dont_touch"
