// Register map

localparam logic [19:0] REG_IDENT       = 20'h00000;
localparam logic [19:0] REG_COMMAND     = 20'h00002;
localparam logic [19:0] REG_STATE       = 20'h00003;
localparam logic [19:0] REG_RESET       = 20'h00004;
localparam logic [19:0] REG_LOCK        = 20'h00005;
localparam logic [19:0] REG_PHASE       = 20'h00006;
localparam logic [19:0] REG_TIMER       = 20'h00007;
localparam logic [19:0] REG_ALIGN       = 20'h00008;
localparam logic [19:0] REG_TRAILER     = 20'h00010;
localparam logic [19:0] REG_COUNTER     = 20'h00100;

localparam logic [31:0] IDENT_VALUE = 32'h46460100;

localparam logic [31:0] CMD_START = 32'h1;
localparam logic [31:0] CMD_STOP  = 32'h2;
localparam logic [31:0] CMD_ALIGN = 32'h4;

// STATE, LOCK and ALIGN bits
localparam int STATE_RUN      = 0;
localparam int STATE_DRAINING = 1;
localparam int STATE_ACCEPT   = 2;
localparam int STATE_ALIGNED  = 3;
localparam int STATE_SLIPPED  = 4;
localparam int LOCK_LINKS     = 2;
localparam int ALIGN_BUSY     = 0;
localparam int ALIGN_DONE     = 1;
localparam int ALIGN_FAILED   = 2;

// Position that the latest trailer reads after an align
localparam int TRAILER_LAG = 5;

// RESET bit of a domain, -1 for the board reset pin
function automatic int reset_bit(input string domain);
  if (domain == "board") return -1;
  if (domain == "proc") return 0;
  if (domain == "tx") return 1;
  if (domain == "rx0") return 2;
  if (domain == "rx1") return 3;
  if (domain == "rx2") return 4;
  if (domain == "rx3") return 5;
  if (domain == "mac") return 6;
  if (domain == "sram") return 7;
  return -2;
endfunction

// Counter number of a name in counters.txt, -1 if unknown
function automatic int counter_number(input string name);
  if (name == "link0_crc") return 0;
  if (name == "link0_format") return 1;
  if (name == "link0_lock_lost") return 2;
  if (name == "link0_clock_lost") return 3;
  if (name == "link0_realign") return 4;
  if (name == "link0_locked") return 5;
  if (name == "link0_overflow") return 6;
  if (name == "link1_crc") return 8;
  if (name == "link1_format") return 9;
  if (name == "link1_lock_lost") return 10;
  if (name == "link1_clock_lost") return 11;
  if (name == "link1_realign") return 12;
  if (name == "link1_locked") return 13;
  if (name == "link1_overflow") return 14;
  if (name == "link2_crc") return 16;
  if (name == "link2_format") return 17;
  if (name == "link2_lock_lost") return 18;
  if (name == "link2_clock_lost") return 19;
  if (name == "link2_realign") return 20;
  if (name == "link2_locked") return 21;
  if (name == "link2_overflow") return 22;
  if (name == "link3_crc") return 24;
  if (name == "link3_format") return 25;
  if (name == "link3_lock_lost") return 26;
  if (name == "link3_clock_lost") return 27;
  if (name == "link3_realign") return 28;
  if (name == "link3_locked") return 29;
  if (name == "link3_overflow") return 30;
  if (name == "dropped_stubs") return 32;
  if (name == "capped_candidates") return 33;
  if (name == "truncated_candidates") return 34;
  if (name == "cut_candidates") return 35;
  if (name == "not_fitted") return 36;
  if (name == "wrong_event") return 37;
  if (name == "unlocked_sectors") return 38;
  if (name == "missing_frames") return 39;
  if (name == "bad_frames") return 40;
  if (name == "accepted_events") return 41;
  if (name == "idle_closes") return 42;
  if (name == "survivors") return 43;
  if (name == "fitted") return 44;
  if (name == "parts") return 45;
  if (name == "no_work") return 46;
  if (name == "dispatcher_fault") return 47;
  if (name == "sorted_events") return 48;
  if (name == "dropped_tracks") return 49;
  if (name == "moved_to_link1") return 50;
  if (name == "moved_to_link0") return 51;
  if (name == "lost_tracks") return 52;
  if (name == "stale_tracks") return 53;
  if (name == "sent_on_link0") return 54;
  if (name == "sent_on_link1") return 55;
  if (name == "out0_data_frames") return 56;
  if (name == "out0_nodata_frames") return 57;
  if (name == "out0_old_frames") return 58;
  if (name == "out0_changed_buffer") return 59;
  if (name == "out1_data_frames") return 60;
  if (name == "out1_nodata_frames") return 61;
  if (name == "out1_old_frames") return 62;
  if (name == "out1_changed_buffer") return 63;
  return -1;
endfunction
