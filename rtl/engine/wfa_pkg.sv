// Sizes and encodings shared by the engine's units.
package wfa_pkg;

  parameter int WINDOW_BASES = 32;

  // BAND AND LANES
  parameter int LANES = 4;

  // OFFSETS
  parameter logic [15:0] NULL_OFFSET = 16'h8000;

  // SEQUENCE MEMORIES
  parameter int WORD_BASES = 32;
  parameter int PART_BITS = 2 * (WORD_BASES / 2 + WINDOW_BASES - 1);
  parameter int COUNT_BITS = $clog2(WINDOW_BASES + 1);
  parameter int LEFT_BITS = $clog2(4096 / WINDOW_BASES + 1);

  // A window at base offset p spans 32-base words p/32 and p/32 + 1, one in the even memory
  // and one in the odd memory.
  function automatic logic [5:0] even_address(logic [12:0] offset);
    return offset[11:6] + {5'd0, offset[5]};
  endfunction

  function automatic logic [5:0] odd_address(logic [12:0] offset);
    return offset[11:6];
  endfunction

  // Even and odd addresses of the target, then of the query.
  function automatic logic [23:0] window_address(logic [12:0] target, logic [12:0] query);
    return {even_address(target), odd_address(target), even_address(query), odd_address(query)};
  endfunction

  // WAVEFRONT MEMORIES
  parameter int LAST_STEP = 255;

  // RECIRCULATION DELAY
  // A delayed window waits this many cycles so that it meets its launch bubble at the sequence read.
  parameter int RECIRC_DELAY = 4;

endpackage
