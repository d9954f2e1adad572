# The slice's floorplan settings with one fault: signal routing up to M7
set utilization 0.53
set halo_x 6.0
set halo_y 2.0
set_routing_layers -signal M2-M7 -clock M4-M5
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
