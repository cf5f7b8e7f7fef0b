# Routing layers and capacity

# Signals and clocks on Metal1 to Metal5; TopMetal1 and TopMetal2 carry only
# the grid.
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5

# Capacity kept back by layer. Metal1 is mostly rails and cell pins, and
# Metal2 takes the pin access of every cell, so the lower layers keep more
# in hand for detailed routing. The SRAMs block Metal1 to Metal4, so every
# vertical wire of lanes 2 and 3 runs down the corridor between the east
# bank column and the core edge; at 0.5 on Metal2 that corridor was the
# last place over the kept capacity.
set_global_routing_layer_adjustment Metal1 0.5
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Keep Metal1 wires 0.5 um off every SRAM edge. The SRAMs' layout carries
# Metal1 right up to their boundary while their abstract keeps it inside, so
# a wire along an edge passes the router's own check and breaks M1.e (0.22 um
# beside a wide line) in the layout.
set block [ord::get_db_block]
set metal1 [[$block getTech] findLayer Metal1]
set margin [expr {int(0.5 * [$block getDbUnitsPerMicron])}]
set guarded 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    odb::dbObstruction_create $block $metal1 $x0 $y0 $x1 [$box yMin]
    odb::dbObstruction_create $block $metal1 $x0 [$box yMax] $x1 $y1
    odb::dbObstruction_create $block $metal1 $x0 $y0 [$box xMin] $y1
    odb::dbObstruction_create $block $metal1 [$box xMax] $y0 $x1 $y1
    incr guarded
}
puts "route_layers: Metal1 kept 0.5 um off the edges of $guarded macros"
