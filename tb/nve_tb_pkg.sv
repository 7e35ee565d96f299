// Shared types, vector reading and the bench's random numbers
package nve_tb_pkg;

  // One line of a vector file
  typedef struct packed {
    int                line;
    logic [15:0]       s2;
    logic [3:0][95:0]  beat;
    logic [3:0][127:0] vector;
    logic [3:0][5:0]   user;
    logic [7:0]        floors;
  } tone_t;

  // Register numbers
  localparam logic [3:0] CONTROL        = 4'd0;
  localparam logic [3:0] NOISE_VAR      = 4'd1;
  localparam logic [3:0] TONES_PER_SLOT = 4'd2;
  localparam logic [3:0] STATUS         = 4'd3;
  localparam logic [3:0] TONE_COUNT     = 4'd4;
  localparam logic [3:0] FRAME_ERRORS   = 4'd5;
  localparam logic [3:0] PIVOT_FLOORS   = 4'd6;
  localparam logic [3:0] SLOT_ERRORS    = 4'd7;

  localparam int RING_SLOTS = 256;

  // Ring reset at the input, in core_clk rising edges after ring_rst_n falls.
  // The enable copy clears at the 3rd or 4th, so s_axis_tready is still high
  // after the 3rd and low at every tone boundary from the 5th.
  localparam int RING_RESET_READY_HIGH = 3;
  localparam int RING_RESET_READY_LOW = 5;

  // After ring_rst_n rises, the first handshake starts at the 4th ring_clk
  // rising edge and the second, which the core captures, at the 11th
  localparam int SECOND_HANDSHAKE_EDGE = 11;

  // Configuration copy in the core after core_rst_n is released, at most
  localparam real FIRST_COPY_NS = 307.0;

  // Random numbers
  // The bench keeps its own generator so that a run repeats whatever seed
  // the simulator gives $urandom.
  int unsigned random_state = 32'h2545_f491;

  function automatic void seed_random(int unsigned seed);
    random_state = seed * 32'h9e37_79b9 + 32'h7f4a_7c15;
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic int unsigned random_word();
    int unsigned x = random_state;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    random_state = x;
    return x;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic logic [95:0] random_beat();
    return {random_word(), random_word(), random_word()};
  endfunction

  // Vector files
  // Returns the number of tones read, or -1 when the file is missing or a
  // line is malformed.
  function automatic int read_vectors(string path, ref tone_t tones[$]);
    int          file;
    int          fields;
    int          number = 0;
    int          count = 0;
    string       text;
    tone_t       tone;
    logic [15:0] s2;
    logic [95:0] beat0, beat1, beat2, beat3;
    logic [127:0] vector0, vector1, vector2, vector3;
    logic [7:0]  user0, user1, user2, user3, floors;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      return -1;
    end
    while ($fgets(text, file) > 0) begin
      number++;
      if (text.len() == 0 || text[0] == "#" || text[0] == "\n" || text[0] == "\r") continue;
      fields = $sscanf(text, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                       s2, beat0, beat1, beat2, beat3, vector0, vector1, vector2, vector3,
                       user0, user1, user2, user3, floors);
      if (fields <= 0) continue;
      if (fields != 14) begin
        $display("ERROR %s line %0d: %0d fields, expected 14", path, number, fields);
        $fclose(file);
        return -1;
      end
      tone.line   = number;
      tone.s2     = s2;
      tone.beat   = {beat3, beat2, beat1, beat0};
      tone.vector = {vector3, vector2, vector1, vector0};
      tone.user   = {user3[5:0], user2[5:0], user1[5:0], user0[5:0]};
      tone.floors = floors;
      tones.push_back(tone);
      count++;
    end
    $fclose(file);
    return count;
  endfunction

  function automatic string tone_key(logic [15:0] s2, logic [3:0][95:0] beat);
    return $sformatf("%h", {s2, beat});
  endfunction

endpackage
