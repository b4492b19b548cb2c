`verilator_config
// Coverage of the RTL alone. The testbench and the device models stay
// uninstrumented, because their counters made the runs about 25 times slower.
coverage_off -file "*/tb/*"
coverage_off -file "*/sim/*"
