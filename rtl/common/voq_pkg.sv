// Sizes shared by the partition and the top.
package voq_pkg;

  // FLITS AND FRAMES
  localparam int FLIT_BITS = 512;
  localparam int FLIT_BYTES = 64;
  localparam int LENGTH_BITS = 14;
  localparam int MIN_FRAME_BYTES = 64;
  localparam int MAX_FRAME_BYTES = 9216;
  localparam int MAX_DATA_FLITS = 144;

  // QUEUES
  localparam int NUM_UPLINKS = 4;
  localparam int NUM_DOWNLINKS = 4;
  localparam int NUM_QUEUES = 15;
  localparam int QUEUE_BITS = 6;

  // PARTITION STORE
  localparam int BANKS = 8;
  localparam int PAGES = 256;
  localparam int PAGE_BITS = 8;

  // SCAN
  localparam int PORT_SCAN_CHAINS = 32;
  localparam int TOP_SCAN_CHAINS = 20;
  localparam int ALL_SCAN_CHAINS = NUM_UPLINKS * PORT_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // HEADER FIELDS
  localparam int HEADER_UPLINK_LSB = 0;
  localparam int HEADER_QUEUE_LSB = 2;
  localparam int HEADER_LENGTH_LSB = 8;

endpackage
