# Out-of-context synthesis of the readout block
read_verilog -lib +/ecp5/cells_bb.v
read_slang -v flow/ecp5_fabric_bb.v rtl/common/l1t_copy_reg.sv rtl/common/l1t_sync.sv rtl/common/l1t_reset_sync.sv rtl/common/l1t_pulse_sync.sv rtl/common/l1t_bus_sync.sv rtl/shell/readout/l1t_dual_clock_ram.sv rtl/shell/readout/l1t_latency_buffer.sv rtl/shell/readout/l1t_event_builder.sv rtl/shell/readout/l1t_derandomizer.sv rtl/shell/readout/l1t_mac_tx.sv rtl/shell/readout/l1t_spy.sv rtl/shell/readout/l1t_readout.sv --top l1t_readout
synth_ecp5 -top l1t_readout
stat

# An ODDRX1F can only be placed next to a device pin, which an
# out-of-context run does not have. We take the six out and time their
# data registers as block outputs instead.
delete t:ODDRX1F
expose w:mac_tx.byte_2 w:mac_tx.enable_2
