// Shared sizes of the VCAT sink reassembler.
package vcat_pkg;

  // SLICE DATA PATH
  localparam int MEMBERS       = 192;   // members and groups per slice
  localparam int COLUMNS       = 256;   // staging columns per slot
  localparam int BANKS         = 4;
  localparam int GATHER_BYTES  = 16;    // W, bytes drained per cycle
  localparam int SMALL_MAX     = 7;     // largest set held whole by the small-set path
  localparam int SMALL_ENTRIES = 5;     // small-set entries
  localparam int PAIR_ENTRIES  = 2;     // the last small entries, which hold two beats only
  localparam int PAIR_MAX      = 2;     // largest set for those entries
  localparam int SIDE_MAX      = 24;    // largest plane set whose bands 2 and 3 use the side planes
  localparam int SIDE_COLUMNS  = 64;    // side plane entries, indexed by column modulo 64
  localparam int PLANE_SLOTS   = 4;     // plane sets held by the corner turn at once

  // SCAN
  localparam int SLICE_CHAINS  = 19;
  localparam int TOP_CHAINS    = 4;
  localparam int SCAN_CHAINS   = 4 * SLICE_CHAINS + TOP_CHAINS;

  // MACROS PER SLICE
  localparam int SLICE_MACROS  = 7;     // order table, staging 0 to 3, residue 0 and 1

endpackage
