# Left link side, 24 links, links 11 to 23 in bank 6
read_slang --top l1t_link_side -G LINKS=24 -G FIRST_LINK=0 -G BRIDGE=24'hFFF800 -v flow/ecp5_fabric_bb.v flow/ooc/link_io_cells.v rtl/common/l1t_copy_reg.sv rtl/common/l1t_sync.sv rtl/common/l1t_bus_sync.sv rtl/common/l1t_reset_sync.sv rtl/shell/link/l1t_dec8b10b.sv rtl/shell/link/l1t_link_rx.sv rtl/shell/link/l1t_tap_scan.sv rtl/shell/link/l1t_link_side.sv
synth_ecp5 -top l1t_link_side
