// IOLOGIC mapping of the I/O registers

`define BVM_IOLOGIC
