rtl/sl_pkg.sv
rtl/sl_dpram.sv
rtl/sl_tag_delay.sv
rtl/sl_reset_tree.sv
rtl/sl_clocking.sv
rtl/sl_lane_rx.sv
rtl/sl_deskew.sv
rtl/sl_lane_side.sv
rtl/sl_segment_lane.sv
rtl/sl_lanes.sv
rtl/sl_router.sv
rtl/sl_decluster.sv
rtl/sl_points_best.sv
rtl/sl_station.sv
rtl/sl_best_track.sv
rtl/sl_wire_matcher.sv
rtl/sl_strip_matcher.sv
rtl/sl_edge_filter.sv
rtl/sl_strip_rank.sv
rtl/sl_merge.sv
rtl/sl_sort.sv
rtl/sl_output_frame.sv
rtl/sl_output_serializer.sv
rtl/sl_control.sv
rtl/sl_readout.sv
rtl/sl_flash.sv
rtl/sl_crc32.sv
rtl/sl_ethernet_receive.sv
rtl/sl_ethernet_transmit.sv
rtl/sl_mdio.sv
rtl/sl_bus_bridge.sv
rtl/sl_request_engine.sv
rtl/sl_ethernet.sv
rtl/sl_top.sv
