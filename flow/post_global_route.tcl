# Clock nets after global routing

# Type the tree's other nets as clocks again
set block [ord::get_db_block]
foreach name $::qrd_retyped_nets {
  [$block findNet $name] setSigType CLOCK
}
puts "qrd: [llength $::qrd_retyped_nets] clock nets typed as clocks again"
