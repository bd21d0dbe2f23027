// Dispatcher local definitions

package dispatch_pkg;

  import ff_pkg::*;

  // Charged cycles per engine and the arrival-to-ready distance of a result
  localparam int BUDGET = SCAN_BUDGET;

  // Candidate directory entry, one per link, slot tag and candidate index
  typedef struct packed {
    logic [3:0] ab;                 // kept stubs on layers 0 and 1
    logic [2:0] c;                  // kept stubs on layer 2
    logic [4:0] n;                  // kept stubs, inner and outer
    logic       outer;              // all outer layers present, seed types 12 and 02 listed
    logic       capped;
    logic [4:0] p1;                 // type 01 seeds that pass the filter, 0 without work
    logic [5:0] p2;                 // passing seeds of types 12 and 02
    logic [9:0] charge;             // inner stub loads plus the tests of the passing seeds
  } dir_t;                          // 35 bits

  // Finished candidate on its way through the seed filter
  typedef struct packed {
    logic [5:0] addr;               // directory address {slot tag, index}
    logic [2:0] a;
    logic [2:0] b;
    logic [2:0] c;
    logic [4:0] n;
    logic       outer;
    logic       capped;
    logic       work;               // five or more distinct layers
    logic       check;              // the filter is on and the candidate has seeds
  } fmeta_t;

  // Candidate as seen by the walk
  typedef struct packed {
    logic        work;
    logic [4:0]  n;                 // inner stubs, loaded for every part
    logic [4:0]  s1;                // type 01 seeds
    logic [5:0]  s2;                // type 12 and 02 seeds
    logic [4:0]  t1;                // tests per type 01 seed
    logic [4:0]  t2;                // tests per outer seed
    logic [8:0]  tests1;
    logic [9:0]  tests;
    logic [11:0] q;                 // charges of the round up to and including this position
    logic [5:0]  order;
  } wcand_t;

  // Work of one engine for one event, as found by the walk
  typedef struct packed {
    logic       valid;
    logic [3:0] first_ri;           // compact round index
    logic [1:0] first_pos;
    logic [5:0] first_seed;
    logic [9:0] first_tests;
    logic       first_split;
    logic [2:0] first_sid;
    logic [3:0] last_ri;
    logic [1:0] last_pos;
    logic [5:0] last_seed_end;
    logic [9:0] last_tests;
    logic       last_split;
    logic [2:0] last_sid;
    logic       cut;
    logic [4:0] cut_tests;
  } desc_t;

  // Round table entry, one per round that holds work
  typedef struct packed {
    logic [3:0]      round;
    logic [3:0]      work;
    logic [3:0]      exists;
    logic [5:0]      order_base;
    logic [3:0][6:0] base_inner;    // inner stubs of the frame stored before the candidate
    logic [3:0][6:0] outer_base;    // outer stubs of the frame stored before the candidate
    logic [3:0][4:0] s1;            // type 01 seeds
    logic [3:0][5:0] seeds;         // all seeds
  } rtab_t;                         // 118 bits

  // Record of a part handed to an engine, kept until its result returns
  typedef struct packed {
    logic [7:0] addr;               // {event parity, part number}
    logic       split;
    logic [2:0] sid;
    logic [6:0] end_charge;         // engine charge after the part
  } prec_t;                         // 19 bits

  // Products of small counts, built from adders because a multiplier block is far too big for them
  function automatic logic [10:0] mul(input logic [5:0] x, input logic [4:0] y);
    logic [10:0] product;
    product = '0;
    for (int i = 0; i < 5; i++)
      if (y[i]) product = product + (11'(x) << i);
    return product;
  endfunction


  // Position of set bit k (counted from 0) of a seed mask. The count runs over bytes first, so
  // the carry chains stay short.
  function automatic logic [5:0] select_bit(input logic [47:0] mask, input logic [5:0] k);
    logic [5:0] base;
    logic [2:0] group, offset, seen, rest;
    logic [7:0] part;
    logic       found;
    base  = '0;
    rest  = '0;
    group = '0;
    found = 1'b0;
    for (int g = 0; g < 6; g++) begin
      logic [3:0] count;
      count = '0;
      for (int i = 0; i < 8; i++) count = count + 4'(mask[8 * g + i]);
      if (!found && k < base + 6'(count)) begin
        found = 1'b1;
        group = 3'(g);
        rest  = 3'(k - base);
      end
      base = base + 6'(count);
    end
    part   = mask[8 * group +: 8];
    offset = '0;
    seen   = '0;
    for (int i = 0; i < 8; i++)
      if (part[i]) begin
        if (seen == rest) offset = 3'(i);
        seen = seen + 3'd1;
      end
    return {group, offset};
  endfunction

  // Index of the smallest of eight keys, the lower index on a tie, as a tree of compares
  function automatic logic [2:0] min8(input logic [7:0] valid, input logic [7:0][7:0] key);
    logic [3:0]      v1;
    logic [3:0][7:0] k1;
    logic [3:0][2:0] i1;
    logic [1:0]      v2;
    logic [1:0][7:0] k2;
    logic [1:0][2:0] i2;
    for (int i = 0; i < 4; i++) begin
      logic take_hi;
      take_hi = valid[2 * i + 1] && (!valid[2 * i] || key[2 * i + 1] < key[2 * i]);
      v1[i]   = valid[2 * i] || valid[2 * i + 1];
      k1[i]   = take_hi ? key[2 * i + 1] : key[2 * i];
      i1[i]   = take_hi ? 3'(2 * i + 1) : 3'(2 * i);
    end
    for (int i = 0; i < 2; i++) begin
      logic take_hi;
      take_hi = v1[2 * i + 1] && (!v1[2 * i] || k1[2 * i + 1] < k1[2 * i]);
      v2[i]   = v1[2 * i] || v1[2 * i + 1];
      k2[i]   = take_hi ? k1[2 * i + 1] : k1[2 * i];
      i2[i]   = take_hi ? i1[2 * i + 1] : i1[2 * i];
    end
    return (v2[1] && (!v2[0] || k2[1] < k2[0])) ? i2[1] : i2[0];
  endfunction

  // Index of the smallest of four keys, the lower index on a tie
  function automatic logic [1:0] min4(input logic [3:0] valid, input logic [3:0][7:0] key);
    logic       lo_hi, hi_hi, take_hi;
    logic [7:0] lo_key, hi_key;
    lo_hi   = valid[1] && (!valid[0] || key[1] < key[0]);
    hi_hi   = valid[3] && (!valid[2] || key[3] < key[2]);
    lo_key  = lo_hi ? key[1] : key[0];
    hi_key  = hi_hi ? key[3] : key[2];
    take_hi = (valid[2] || valid[3]) && (!(valid[0] || valid[1]) || hi_key < lo_key);
    return take_hi ? {1'b1, hi_hi} : {1'b0, lo_hi};
  endfunction

  // Fit table: largest number of whole seeds of t tests within r cycles, and their tests
  function automatic logic [12:0] fit_entry(input logic [11:0] address);
    logic [4:0] t;
    logic [6:0] r;
    logic [6:0] q;
    t = address[11:7];
    r = address[6:0];
    q = (t == 5'd0) ? 7'd0 : 7'(r / t);
    if (q > 7'd63) q = 7'd63;
    return {q[5:0], 7'(q * t)};
  endfunction

endpackage
