package kvsq_pkg;

  // queue position: wrap bit and entry index
  typedef logic [6:0] position_t;

  function automatic position_t advance(input position_t position, input int entries);
    if (position[5:0] == 6'(entries - 1)) begin
      advance = {~position[6], 6'd0};
    end else begin
      advance = {position[6], position[5:0] + 6'd1};
    end
  endfunction

  function automatic int linear(input position_t position, input int entries);
    linear = int'(position[5:0]) + (position[6] ? entries : 0);
  endfunction

  // distance from one position to another, 0 to 2N-1
  function automatic logic [6:0] distance(input position_t from, input position_t to, input int entries);
    int difference;
    difference = linear(to, entries) - linear(from, entries);
    if (difference < 0) begin
      difference = difference + 2 * entries;
    end
    distance = 7'(difference);
  endfunction

endpackage
