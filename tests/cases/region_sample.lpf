LOCATE COMP "clock" SITE "B12";
LOCATE COMP "phase" SITE "E12";
LOCATE COMP "result" SITE "E13";
IOBUF PORT "clock" IO_TYPE=LVCMOS33;
IOBUF PORT "phase" IO_TYPE=LVCMOS33;
IOBUF PORT "result" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clock" 100 MHZ;
LOCATE COMP "slow" SITE "D13";
IOBUF PORT "slow" IO_TYPE=LVCMOS33;
