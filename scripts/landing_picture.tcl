set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_def $::env(LANDING_DEF)

# other routing in grey by layer
gui::set_display_controls "*" visible false
foreach {layer colour} {Metal1 #282838 Via1 #b8b8b8 Metal2 #484848 Via2 #c8c8c8 Metal3 #646464 Via3 #e0e0e0 Metal4 #848484} {
  gui::set_display_controls "Layers/$layer" visible true
  gui::set_display_controls "Layers/$layer" color $colour
}
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Rulers" visible true

# the landing net in green, the net that blocks its straight stack in red,
# and rulers on the jog and the cell edge
select -type Net -name $::env(LANDING_NET) -highlight 0
select -type Net -name $::env(LANDING_BLOCKER) -highlight 4
foreach {x1 y1 x2 y2} $::env(LANDING_RULERS) {
  gui::add_ruler $x1 $y1 $x2 $y2
}
save_image -area $::env(LANDING_AREA) -width 800 $::env(LANDING_PICTURE)
