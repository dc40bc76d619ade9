package ft_pkg;

  localparam int NUM_PORTS = 6;
  localparam int NUM_CHILDREN = 4;
  localparam int NUM_PARENTS = 2;
  localparam int NUM_VCS = 2;
  localparam int FLIT_WIDTH = 128;

  // input buffer, per channel
  localparam int BUFFER_DEPTH = 64;
  localparam int STAGING_DEPTH = 3;

  // credits and counters
  localparam int CREDIT_WIDTH = 7;
  localparam int COUNTER_WIDTH = 32;

  // head flit fields
  localparam int DEST_LSB = 0;
  localparam int DEST_WIDTH = 8;
  localparam int LENGTH_LSB = 8;
  localparam int LENGTH_WIDTH = 6;

  // configuration port
  localparam int AXI_ADDR_WIDTH = 12;
  localparam int AXI_DATA_WIDTH = 32;

endpackage
