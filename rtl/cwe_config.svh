`ifndef CWE_MAC_COUNT
`define CWE_MAC_COUNT 2
`endif
