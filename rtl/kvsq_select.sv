module kvsq_select #(
  parameter int NUM_ENTRIES = 48
) (
  input  logic [NUM_ENTRIES-1:0] candidate,
  input  logic [NUM_ENTRIES-1:0] high,
  output logic [NUM_ENTRIES-1:0] winner
);

  logic [NUM_ENTRIES-1:0] low;
  logic [NUM_ENTRIES-1:0] pool;
  logic [NUM_ENTRIES-1:0] beyond;

  // first index of the upper half of the block of 2^(level+1) around index
  function automatic int upper_half(input int index, input int level);
    upper_half = ((index >> level) | 1) << level;
  endfunction

  // entries below the oldest index have wrapped, so they are the youngest
  assign low = candidate & ~high;
  assign pool = (|low) ? low : candidate;

  // or of the pool from each index upwards, in six levels
  always_comb begin
    beyond = pool;
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < NUM_ENTRIES; i++) begin
        if (upper_half(i, level) > i && upper_half(i, level) < NUM_ENTRIES) begin
          beyond[i] = beyond[i] | beyond[upper_half(i, level)];
        end
      end
    end
  end

  // youngest candidate
  always_comb begin
    for (int i = 0; i < NUM_ENTRIES - 1; i++) begin
      winner[i] = pool[i] & ~beyond[i + 1];
    end
    winner[NUM_ENTRIES - 1] = pool[NUM_ENTRIES - 1];
  end

endmodule
