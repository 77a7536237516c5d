# Layout picture

set flow_out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]
read_db $flow_out/3_place.odb

# Show cells and banks without the supply mesh.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -width 900 [file normalize $flow_out/3_place.png]
puts "Wrote $flow_out/3_place.png"
