# Edge clock bridge test: links 0 to 2 in bank 7, 3 to 5 in bank 6

# clocks
FREQUENCY PORT "link_clock" 300 MHz;
FREQUENCY PORT "ctrl_clk" 50 MHz;
LOCATE COMP "link_clock" SITE "N6";
IOBUF PORT "link_clock" IO_TYPE=LVDS;

# links
LOCATE COMP "link_pin[0]" SITE "C5";
LOCATE COMP "link_pin[1]" SITE "D4";
LOCATE COMP "link_pin[2]" SITE "N3";
LOCATE COMP "link_pin[3]" SITE "P5";
LOCATE COMP "link_pin[4]" SITE "R6";
LOCATE COMP "link_pin[5]" SITE "AB3";
IOBUF PORT "link_pin[0]" IO_TYPE=LVDS;
IOBUF PORT "link_pin[1]" IO_TYPE=LVDS;
IOBUF PORT "link_pin[2]" IO_TYPE=LVDS;
IOBUF PORT "link_pin[3]" IO_TYPE=LVDS;
IOBUF PORT "link_pin[4]" IO_TYPE=LVDS;
IOBUF PORT "link_pin[5]" IO_TYPE=LVDS;

# control and status on the top banks
LOCATE COMP "ctrl_clk" SITE "A10";
IOBUF PORT "ctrl_clk" IO_TYPE=LVCMOS33;
LOCATE COMP "reset_request" SITE "A11";
IOBUF PORT "reset_request" IO_TYPE=LVCMOS33;
LOCATE COMP "index[0]" SITE "A13";
IOBUF PORT "index[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "index[1]" SITE "A14";
IOBUF PORT "index[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "folded" SITE "A15";
IOBUF PORT "folded" IO_TYPE=LVCMOS33;
LOCATE COMP "up[0]" SITE "A19";
IOBUF PORT "up[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "up[1]" SITE "A20";
IOBUF PORT "up[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "up[2]" SITE "A22";
IOBUF PORT "up[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "up[3]" SITE "A23";
IOBUF PORT "up[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "up[4]" SITE "A24";
IOBUF PORT "up[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "up[5]" SITE "A25";
IOBUF PORT "up[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "alive" SITE "A26";
IOBUF PORT "alive" IO_TYPE=LVCMOS33;
