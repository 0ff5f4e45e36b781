// Sizes, record layout and shared types of the union-find engines.
package ufd_pkg;

  // SIZING
  localparam int FWD_DEPTH = 8;           // forwarding window entries, 8 to 24

  // LATTICE
  localparam int SITES = 60;              // detectors per round
  localparam int ROWS = 12;
  localparam int COLUMNS = 5;
  localparam int MAX_ROUNDS = 17;
  localparam int ROUND_W = 5;

  // RECORD BANKS
  localparam int BANKS = 8;
  localparam int BANK_ADDR_W = 7;
  localparam int BANK_DEPTH = 128;
  localparam int HANDLE_W = 10;           // {bank, address}
  localparam int RECORD_W = 64;

  // RECORD FIELDS
  localparam int PARENT_LSB = 0;
  localparam int SIZE_LSB = 10;
  localparam int SIZE_W = 11;
  localparam int PARITY_BIT = 21;
  localparam int BOUNDARY_BIT = 22;
  localparam int GROWTH_LSB = 23;         // two bits per slot e0, e1, e2
  localparam int FUSION_LSB = 29;         // one bit per slot e0, e1, e2

  // FIELD GROUPS
  localparam int GROUPS = 3;
  localparam int GROUP_P = 0;
  localparam int GROUP_S = 1;
  localparam int GROUP_G = 2;
  localparam logic [RECORD_W-1:0] MASK_P = 64'h0000_0000_0000_03FF;
  localparam logic [RECORD_W-1:0] MASK_S = 64'h0000_0000_007F_FC00;
  localparam logic [RECORD_W-1:0] MASK_G = 64'hFFFF_FFFF_FF80_0000;

  // LIST MACROS
  localparam int LIST_ADDR_W = 8;
  localparam int LIST_WORDS = 256;
  localparam int LIST_W = 32;
  localparam int LIST_CAPACITY = 768;     // handles per list

  // LINKS AND RING
  localparam int LINK_W = 128;
  localparam int RING_W = 32;

  // TOP
  localparam int ENGINES = 8;
  localparam int ENGINE_SCAN_CHAINS = 20; // 0 to 18 core_clk, 19 ring_clk
  localparam int TOP_SCAN_CHAINS = 180;   // 20 per engine, then 19 core_clk and 1 ring_clk of the top

endpackage
