// LDS build defines

`define LDS_LANES 6
