package mxu_seq_tb_pkg;

  // Word w of beat b of the i-th delivered tile, as the weight source sends it
  function automatic logic [511:0] weight_beat(input int unsigned tile, input int unsigned beat,
                                               input logic [31:0] data_seed);
    logic [511:0] data;
    for (int w = 0; w < 16; w++) begin
      data[32*w +: 32] = {tile[11:0], beat[7:0], w[3:0], 8'hA5} ^ data_seed;
    end
    return data;
  endfunction

  function automatic logic [1023:0] weight_row(input int unsigned tile, input int unsigned row,
                                               input logic [31:0] data_seed);
    return {weight_beat(tile, 2 * row + 1, data_seed), weight_beat(tile, 2 * row, data_seed)};
  endfunction

  // Own generator, so that every simulator draws the same sequence
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] s;
    s = (state == 32'd0) ? 32'h1234_5678 : state;
    s = s ^ (s << 13);
    s = s ^ (s >> 17);
    s = s ^ (s << 5);
    return s;
  endfunction

  function automatic int unsigned draw(inout logic [31:0] state, input int unsigned low,
                                       input int unsigned high);
    state = next_random(state);
    return low + (state % (high - low + 1));
  endfunction

endpackage
