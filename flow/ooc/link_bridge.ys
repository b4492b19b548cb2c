# Edge clock bridge placement test, six links across banks 7 and 6
read_slang -v /usr/local/share/yosys/ecp5/cells_bb.v -v flow/ecp5_fabric_bb.v --empty-blackboxes --top link_bridge_top rtl/common/l1t_copy_reg.sv rtl/common/l1t_sync.sv rtl/common/l1t_bus_sync.sv rtl/common/l1t_reset_sync.sv rtl/shell/link/l1t_dec8b10b.sv rtl/shell/link/l1t_link_rx.sv rtl/shell/link/l1t_tap_scan.sv rtl/shell/link/l1t_link_side.sv flow/ooc/link_bridge_top.sv
synth_ecp5 -top link_bridge_top
write_json build/link/bridge/netlist.json
