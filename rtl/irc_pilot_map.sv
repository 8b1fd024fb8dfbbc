// Pilot and data tone map

module irc_pilot_map #(
    parameter int LANE = 0
) (
    input  logic [5:0] pair,
    output logic       pilot,
    output logic [1:0] pilot_index,
    output logic [1:0] nearest,
    output logic [5:0] next_data
);

  // Tables are built from the pilot rule (lane tones 12j - 38 or 12j + 2) and the nearest-pilot rule (tone distance, tie to DC)
  function automatic int tone_of(input int index);
    tone_of = (LANE == 0) ? index - 52 : index + 1;
  endfunction

  function automatic int pilot_pair(input int index);
    pilot_pair = (LANE == 0) ? 12 * index + 14 : 12 * index + 1;
  endfunction

  function automatic int magnitude(input int value);
    magnitude = (value < 0) ? -value : value;
  endfunction

  function automatic logic [63:0] pilot_table();
    pilot_table = '0;
    for (int index = 0; index < 4; index++) begin
      pilot_table[pilot_pair(index)] = 1'b1;
    end
  endfunction

  function automatic logic [127:0] index_table();
    index_table = '0;
    for (int index = 0; index < 4; index++) begin
      index_table[2*pilot_pair(index)+:2] = 2'(index);
    end
  endfunction

  function automatic logic [127:0] nearest_table();
    int best;
    int best_distance;
    int best_dc;
    int distance;
    int dc;
    nearest_table = '0;
    for (int position = 0; position < 52; position++) begin
      best = 0;
      best_distance = 1000;
      best_dc = 1000;
      for (int index = 0; index < 4; index++) begin
        distance = magnitude(tone_of(position) - tone_of(pilot_pair(index)));
        dc = magnitude(tone_of(pilot_pair(index)));
        if (distance < best_distance || (distance == best_distance && dc < best_dc)) begin
          best = index;
          best_distance = distance;
          best_dc = dc;
        end
      end
      nearest_table[2*position+:2] = 2'(best);
    end
  endfunction

  function automatic logic [383:0] next_table();
    logic [63:0] pilots;
    int step;
    pilots = pilot_table();
    next_table = '0;
    for (int position = 0; position < 51; position++) begin
      step = pilots[position+1] ? 2 : 1;
      next_table[6*position+:6] = 6'(position + step);
    end
  endfunction

  localparam logic [63:0] PILOTS = pilot_table();
  localparam logic [127:0] INDICES = index_table();
  localparam logic [127:0] NEAREST = nearest_table();
  localparam logic [383:0] NEXT = next_table();

  assign pilot = PILOTS[pair];
  assign pilot_index = INDICES[2*pair+:2];
  assign nearest = NEAREST[2*pair+:2];
  assign next_data = NEXT[6*pair+:6];

endmodule
