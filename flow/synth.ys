# Synthesis of sl_top for the LFE5U-85F

# keep the unit boundaries for the utilisation table
setattr -mod -set keep_hierarchy 1 sl_lanes* sl_router* sl_wire_matcher* sl_strip_matcher* sl_merge* sl_sort* sl_control* sl_output_serializer* sl_clocking* sl_readout* sl_ethernet* sl_request_engine* sl_bus_bridge* sl_mdio* sl_flash*
synth_ecp5 -top sl_top -run :map_ffs

# Keep on LSR the resets that come straight from a reset branch, in the module of the
# branch or at the reset port of a unit that sl_top feeds from its own branch
select -set branch_reset a:reset_branch %co1 %co1:+[R]
select -set port_reset sl_wire_matcher*/w:rst sl_strip_matcher*/w:rst sl_merge*/w:rst sl_sort*/w:rst sl_readout*/w:rst sl_control*/w:rst sl_output_serializer*/w:reset sl_lanes*/w:core_reset %u %u %u %u %u %u %u %co1:+[R]
select -set lsr_reset @branch_reset @port_reset %u t:$_SDFF_* t:$_SDFFE_* %u %i

# Turn every other synchronous reset into logic. nextpnr-ecp5 lets the eight
# flip-flops of a logic tile share one LSR net only, and the resets that yosys finds
# in the logic made hundreds of small LSR nets, which the placer could not legalise
# beside the lane pins.
dffunmap -srst-only t:$_SDFF_* t:$_SDFFE_* t:$_SDFFCE_* %u %u @lsr_reset %d
synth_ecp5 -top sl_top -run map_ffs: -json build/synth/sl_top.json
tee -q -o build/synth/stat.json stat -json
tee -q -o build/synth/stat.txt stat
