LOCATE COMP "clk" SITE "H2";
IOBUF PORT "clk" IO_TYPE=LVCMOS33;
LOCATE COMP "d[0]" SITE "G2";
IOBUF PORT "d[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "d[1]" SITE "F1";
IOBUF PORT "d[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "oe" SITE "G1";
IOBUF PORT "oe" IO_TYPE=LVCMOS33;
LOCATE COMP "pad[0]" SITE "K19";
IOBUF PORT "pad[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "pad[1]" SITE "P4";
IOBUF PORT "pad[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "q[0]" SITE "J4";
IOBUF PORT "q[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "q[1]" SITE "J5";
IOBUF PORT "q[1]" IO_TYPE=LVCMOS33;
