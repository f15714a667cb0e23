# The ECO on the routed top, with an order window that no buffer size can
# meet, must stop at the tile lead correction with its own message

# The window is held at the bad value whenever the level setup sets it.
trace add variable ::top_tile_lead_window write {apply {{args} {set ::top_tile_lead_window {100.0 115.0}}}}

if {![catch {source [file join [file dirname [info script]] .. top eco.tcl]} result]} {
  puts "not caught: lead window {100 115} accepted"
  exit 1
} elseif {![string match "*FLW-0132*" $result]} {
  puts "caught by another message: $result"
  exit 1
}
puts "caught: lead window {100 115} (FLW-0132)"
