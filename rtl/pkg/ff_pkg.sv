// Final-fit common definitions

package ff_pkg;

  // Slot and schedule (processing cycles after the slot reference unless noted)
  localparam int PROC_SLOT       = 108;
  localparam int TX_SLOT         = 144;
  localparam int LINK_WORDS      = 144;
  localparam int T_CLOSE         = 24;
  localparam int T_SCAN_START    = 56;
  localparam int SCAN_BUDGET     = 104;
  localparam int D_SCAN          = 12;
  localparam int T_SCAN_DONE     = T_SCAN_START + SCAN_BUDGET + D_SCAN;   // 172
  localparam int T_FIT_WINDOW    = 100;
  localparam int FIT_SPACING     = 4;
  localparam int FIT_SLOTS       = 27;
  localparam int T_FIT_LAST      = T_FIT_WINDOW + FIT_SPACING * (FIT_SLOTS - 1); // 204
  localparam int FIT_LATENCY_MAX = 56;
  localparam int T_FIT_DONE      = T_FIT_LAST + FIT_LATENCY_MAX;         // 260
  localparam int T_SCORE_DONE    = 280;
  localparam int T_WRITE_DONE    = 320;
  localparam int T_FIRST_WORD    = 342;
  localparam int TX_FIRST_WORD   = 456;   // transmit cycles
  localparam int TX_FRAME_END    = 600;   // transmit cycles

  // Sizes
  localparam int NUM_LINKS       = 4;
  localparam int NUM_SCAN        = 8;
  localparam int NUM_FIT         = 4;
  localparam int NUM_SCORERS     = 2;
  localparam int NUM_OUT_LINKS   = 2;
  localparam int MAX_CAND_STUBS  = 24;
  localparam int MAX_INNER_STUBS = 4;
  localparam int MAX_LINK_STUBS  = 70;
  localparam int MAX_LINK_CANDS  = 15;
  localparam int TRACKS_PER_LINK = 17;
  localparam int NUM_LAYERS      = 6;

  // Link words
  localparam logic [23:0] LINK_IDLE   = 24'h000000;
  localparam logic [23:0] LINK_COMMA  = 24'hCCCCCC;   // word 142
  localparam logic [1:0]  HDR_SYNC    = 2'b10;        // top bits of every header nibble
  localparam logic [1:0]  CAND_MARK   = 2'b11;
  localparam logic [9:0]  OUT_SYNC    = 10'h2BC;

  // Stub as carried on an input link (two words, first word = bits 47:24)
  typedef struct packed {
    logic [2:0]         layer;      // 0..2 inner, 3..5 outer
    logic [8:0]         module_id;
    logic signed [12:0] local_x;    // LSB 2^-9 cm
    logic signed [9:0]  local_z;    // LSB 2^-5 cm
    logic signed [4:0]  bend;       // half strips
    logic [7:0]         reserved;
  } link_stub_t;                    // 48 bits

  // Items from a receiver to its conversion unit
  typedef enum logic [1:0] {
    ITEM_HEADER = 2'd0,             // payload[11:0] = {event, ncand}
    ITEM_CAND   = 2'd1,             // payload[7:0]  = stub count
    ITEM_STUB   = 2'd2,             // payload       = link_stub_t
    ITEM_END    = 2'd3              // payload[2:0]  = {frame_ok, crc_ok, format_ok}, [15:8] stub total
  } item_kind_t;

  typedef struct packed {
    item_kind_t  kind;
    logic [47:0] payload;
  } rx_item_t;                      // 50 bits

  // Global polar stub
  typedef struct packed {
    logic [2:0]         layer;
    logic               mtype;      // module type, 0 in the barrel
    logic signed [4:0]  bend;
    logic [13:0]        r;          // LSB 2^-7 cm
    logic signed [15:0] phi;        // LSB 2^-15 rad, sector relative
    logic signed [14:0] z;          // LSB 2^-6 cm
  } gstub_t;                        // 54 bits

  // Items from a conversion unit to the dispatcher
  typedef struct packed {
    item_kind_t  kind;              // ITEM_STUB carries gstub, others pass the rx payload
    logic [53:0] payload;
  } conv_item_t;

  // Geometry table entry (two bus words)
  typedef struct packed {
    logic               mtype;
    logic signed [14:0] z_mod;      // LSB 2^-6 cm
    logic signed [15:0] phi_mod;    // LSB 2^-15 rad
    logic [13:0]        r_mod;      // LSB 2^-7 cm
  } geom_t;

  // Window table entry, address {mtype, seed type, tested layer}
  typedef struct packed {
    logic [15:0] w_rz;              // z LSBs
    logic [15:0] w_rphi;            // phi LSBs
  } window_t;

  // Seed types in issue order
  localparam logic [1:0] SEED_01 = 2'd0;
  localparam logic [1:0] SEED_12 = 2'd1;
  localparam logic [1:0] SEED_02 = 2'd2;

  // Layer classes
  localparam logic [1:0] CLASS_NONE = 2'd0;
  localparam logic [1:0] CLASS_2I3O = 2'd1;
  localparam logic [1:0] CLASS_3I2O = 2'd2;
  localparam logic [1:0] CLASS_SIX  = 2'd3;

  // Engine stub memory word: bank = link, address = {slot tag, stub index}
  localparam int STUB_ADDR_W = 9;

  // Work part handed to a scan engine
  typedef struct packed {
    logic [1:0]  slot_tag;          // event number mod 4, selects the bank buffer
    logic [5:0]  order;             // candidate position in the event order
    logic [1:0]  link;
    logic [3:0]  index;             // candidate index in its frame
    logic [6:0]  base_inner;        // first inner stub address in the buffer
    logic [3:0]  n_inner;           // inner stubs after caps, loaded per part
    logic [6:0]  outer_base;        // outer stubs of the frame stored before this candidate
    logic [4:0]  n_outer;           // outer stub m sits at 127 - outer_base - m
    logic        outer_seeds;       // seed types 12 and 02 listed
    logic [5:0]  first_seed;        // range in the full seed list
    logic [5:0]  num_seeds;
    logic [4:0]  last_tests;        // tests issued for the last seed of the range
    logic [47:0] seed_mask;         // bit s set: seed s of the full list passes the filter
    logic        last_part;         // last part of this candidate
    logic        capped;            // stubs dropped by caps
    logic        truncated;         // candidate work cut by the budget
    logic        event_end;         // last part of this engine for the event
  } part_t;

  // Track candidate from a scan engine or the merge
  typedef struct packed {
    logic [1:0]        slot_tag;
    logic [5:0]        order;
    logic [1:0]        sector;
    logic [3:0]        index;
    logic [1:0]        cls;
    logic              truncated;
    logic              capped;
    logic [5:0]        mask;        // layers present
    gstub_t [5:0]      stub;        // indexed by layer
  } tcand_t;

  // Scan engine result: the kept stubs by their index in the bank buffer
  typedef struct packed {
    logic [1:0]        slot_tag;
    logic [5:0]        order;
    logic [1:0]        sector;
    logic [3:0]        index;
    logic [1:0]        cls;
    logic              truncated;
    logic              capped;
    logic [5:0]        mask;        // layers present
    logic [5:0][6:0]   stub_index;  // bank address {slot_tag, stub_index[l]}, 0 where mask[l] is 0
  } scan_res_t;                     // 66 bits

  // Fit result toward the scorers
  typedef struct packed {
    logic [1:0]         slot_tag;
    logic [5:0]         order;
    logic [1:0]         sector;
    logic [1:0]         cls;
    logic [2:0]         flags;      // {truncated, capped, removed}
    logic [5:0]         mask;       // after removal
    logic signed [14:0] rinv;
    logic signed [14:0] phi_ref;
    logic signed [12:0] tanl;
    logic signed [11:0] z0;
    logic [3:0]         chi2_code;
    logic [7:0][15:0]   feature;
  } fitres_t;

  // Graded track toward the sorter
  typedef struct packed {
    logic [1:0]         slot_tag;
    logic [5:0]         order;
    logic signed [13:0] grade_sum;
    logic [79:0]        word;       // output track, see track_t
  } graded_t;

  // Output track, sent as eight 10-bit words from bit 79 down
  typedef struct packed {
    logic [1:0]         sector;
    logic [1:0]         cls;
    logic [5:0]         mask;
    logic [2:0]         flags;
    logic signed [7:0]  grade;
    logic [3:0]         chi2_code;
    logic signed [14:0] rinv;
    logic signed [14:0] phi_ref;
    logic signed [12:0] tanl;
    logic signed [11:0] z0;
  } track_t;                        // 80 bits

  // Event summary from the dispatcher to the sorter, valid at T_FIT_LAST + 4
  typedef struct packed {
    logic [1:0] slot_tag;
    logic [7:0] event_num;
    logic [3:0] sector_empty;
    logic       truncated;      // any candidate truncated
    logic       capped;         // any stub dropped by caps
    logic [5:0] not_fitted;     // survivors not issued, saturated
  } event_info_t;

  // Processing-side register bus
  typedef struct packed {
    logic        write;
    logic [19:0] addr;              // 32-bit word address
    logic [31:0] wdata;
  } bus_req_t;

  typedef struct packed {
    logic        error;             // refused
    logic [31:0] rdata;
  } bus_rsp_t;

  // Table write port handed to a unit
  typedef struct packed {
    logic        we;
    logic [15:0] addr;              // word offset inside the unit's range
    logic [31:0] wdata;
  } table_wr_t;

endpackage
