package nuc_model_pkg;

  // FRAME GEOMETRY
  localparam int LINES = 192;
  localparam int COLUMNS = 256;
  localparam int BEATS = 64;
  localparam int FRAME_BEATS = LINES * BEATS;
  localparam int BLOCK_LINES = 24;
  localparam int BLOCK_COLUMNS = 32;

  // PARTS
  // nuc: twelve banks of 16 lines; nuc_compact: six banks of 32 lines and the PART register
  localparam int NUC_OFFSET_BANKS = 12;
  localparam int NUC_BANK_LINES = 16;
  localparam int COMPACT_OFFSET_BANKS = 6;
  localparam int COMPACT_BANK_LINES = 32;
  localparam bit [7:0] COMPACT_PART_VALUE = 8'h01;

  // MEMORY BIST
  // A group takes 8 cycles to settle, ten March C- operations a word at one every other cycle, and 8 to drain.
  // The small group's deepest macro is the motion macro.
  localparam int BIST_SETTLE_CYCLES = 8;
  localparam int BIST_DRAIN_CYCLES = 8;
  localparam int MARCH_OPERATIONS = 10;
  localparam int SMALL_GROUP_WORDS = 1024;
  localparam int SMALL_MACROS = 4;  // lb_even, lb_odd, lb_offset, motion macro
  localparam int SMALL_FAIL_BIT = 12;

  // UPDATE LFSR
  localparam bit [15:0] LFSR_SEED = 16'hACE1;
  localparam bit [15:0] LFSR_MASK = 16'hB400;

  typedef struct packed {
    bit        update_en;
    bit        motion_bypass;
    bit [5:0]  update_rate;
    bit [15:0] t_ref;
    bit [15:0] edge_threshold;
    bit [15:0] motion_threshold;
  } model_config_t;

  localparam model_config_t RESET_CONFIG = '{
    update_en: 1'b0,
    motion_bypass: 1'b0,
    update_rate: 6'h08,
    t_ref: 16'h0000,
    edge_threshold: 16'h0100,
    motion_threshold: 16'h0040
  };

  class nuc_model;

    // STATE KEPT ACROSS FRAMES
    shortint offset_table [LINES][COLUMNS];
    bit table_known;
    bit [15:0] previous_mean [BLOCK_LINES][BLOCK_COLUMNS];
    bit motion_flag [BLOCK_LINES][BLOCK_COLUMNS];
    int maintained_frames;
    bit [15:0] lfsr;
    int frame_count;

    // STATE OF THE CURRENT FRAME
    model_config_t active;
    int drift;
    bit gate_open [BLOCK_LINES][BLOCK_COLUMNS];
    bit [15:0] corrected [LINES][COLUMNS];
    shortint next_offset [LINES][COLUMNS];
    int corrected_beats;

    // Loop bounds live in variables, so that a compiled simulator does not unroll the frame loops
    int lines;
    int columns;
    int beats;
    int block_lines;
    int block_columns;

    // FIGURES OF THE LAST FRAME
    int open_gates;
    int written_words;
    int changed_offsets;

    // PART
    int offset_banks;
    int bank_lines;
    bit part_register;

    function new(int banks = NUC_OFFSET_BANKS, int lines_a_bank = NUC_BANK_LINES, bit has_part_register = 1'b0);
      offset_banks = banks;
      bank_lines = lines_a_bank;
      part_register = has_part_register;
      lines = LINES;
      columns = COLUMNS;
      beats = BEATS;
      block_lines = BLOCK_LINES;
      block_columns = BLOCK_COLUMNS;
      table_known = 0;
      active = RESET_CONFIG;
      core_reset();
    endfunction

    function void core_reset();
      lfsr = LFSR_SEED;
      maintained_frames = 0;
      frame_count = 0;
      corrected_beats = 0;
    endfunction

    // March C- ends with zeros in every word
    function void memory_bist();
      maintained_frames = 0;
      table_fill(16'sd0);
    endfunction

    // TABLE ACCESS
    function void table_fill(shortint value);
      for (int line = 0; line < lines; line++) begin
        for (int column = 0; column < columns; column++) begin
          offset_table[line][column] = value;
        end
      end
      table_known = 1;
    endfunction

    function void table_write(int line, int column, shortint value);
      offset_table[line][column] = value;
    endfunction

    function shortint table_read(int line, int column);
      return offset_table[line][column];
    endfunction

    static function bit [15:0] lfsr_step(bit [15:0] state);
      return (state >> 1) ^ (state[0] ? LFSR_MASK : 16'h0000);
    endfunction

    static function longint reciprocal(int count);
      return ((longint'(1) << 21) / count + 1) >> 1;
    endfunction

    // CORRECTION
    function bit [15:0] correct_pixel(bit [15:0] raw, bit [15:0] gain, bit [15:0] coupling,
                                      shortint stored_offset);
      longint coupled;
      longint difference;
      longint product;
      longint rounded;

      coupled = (longint'($signed(coupling)) * longint'(drift)) >>> 12;
      difference = longint'(raw) - longint'(stored_offset) - coupled;
      product = difference * longint'(gain);
      rounded = (product + 8192) >>> 14;

      if (rounded < 0) return 16'd0;
      if (rounded > 65535) return 16'hFFFF;
      return rounded[15:0];
    endfunction

    function void begin_frame(model_config_t frame_config, bit [15:0] temperature);
      active = frame_config;
      drift = int'(temperature) - int'(frame_config.t_ref);
      corrected_beats = 0;
      open_gates = 0;
      for (int row = 0; row < block_lines; row++) begin
        for (int column = 0; column < block_columns; column++) begin
          gate_open[row][column] = frame_config.motion_bypass ||
                                   (maintained_frames >= 2 && !motion_flag[row][column]);
          if (gate_open[row][column]) open_gates++;
        end
      end
    endfunction

    function bit [63:0] correct_beat(int line, int beat, bit [191:0] data);
      bit [63:0] result;
      for (int k = 0; k < 4; k++) begin
        bit [15:0] value;
        value = correct_pixel(data[48*k +: 16], data[48*k+16 +: 16], data[48*k+32 +: 16],
                              offset_table[line][4*beat+k]);
        corrected[line][4*beat+k] = value;
        result[16*k +: 16] = value;
      end
      corrected_beats++;
      return result;
    endfunction

    // OFFSET UPDATE
    function shortint updated_offset(int line, int column, bit [15:0] fraction);
      longint centre;
      longint sum;
      longint difference;
      longint residual;
      longint scaled;
      longint delta;
      longint result;
      int count;

      centre = corrected[line][column];
      sum = 0;
      count = 0;
      for (int y = line - 1; y <= line + 1; y++) begin
        for (int x = column - 1; x <= column + 1; x++) begin
          longint neighbour;
          longint distance;
          if (y < 0 || y >= lines || x < 0 || x >= columns) continue;
          if (y == line && x == column) continue;
          neighbour = corrected[y][x];
          distance = neighbour - centre;
          if (distance < 0) distance = -distance;
          if (distance <= longint'(active.edge_threshold)) begin
            sum += neighbour;
            count++;
          end
        end
      end

      if (count == 0) return offset_table[line][column];

      difference = count * centre - sum;
      residual = difference * reciprocal(count);
      scaled = residual * longint'(active.update_rate);
      delta = (scaled + (longint'(fraction) << 12)) >>> 28;
      result = longint'(offset_table[line][column]) + delta;
      if (result < -32768) result = -32768;
      if (result > 32767) result = 32767;
      return shortint'(result);
    endfunction

    // MOTION MEANS AND FLAGS
    function void update_motion();
      for (int row = 0; row < block_lines; row++) begin
        for (int column = 0; column < block_columns; column++) begin
          int sum;
          bit [15:0] mean;
          int change;

          sum = 0;
          for (int line = 8 * row; line < 8 * row + 8; line++) begin
            for (int x = 8 * column; x < 8 * column + 8; x++) begin
              sum += int'(corrected[line][x]);
            end
          end

          mean = 16'(sum >> 6);
          change = int'(mean) - int'(previous_mean[row][column]);
          if (change < 0) change = -change;
          motion_flag[row][column] = change > int'(active.motion_threshold);
          previous_mean[row][column] = mean;
        end
      end
    endfunction

    function void end_frame();
      written_words = 0;
      changed_offsets = 0;
      if (active.update_en) begin
        for (int line = 0; line < lines; line++) begin
          for (int column = 0; column < columns; column++) begin
            lfsr = lfsr_step(lfsr);
            next_offset[line][column] = updated_offset(line, column, lfsr);
          end
        end

        for (int line = 0; line < lines; line++) begin
          for (int beat = 0; beat < beats; beat++) begin
            if (!gate_open[line / 8][beat / 2]) continue;
            written_words++;
            for (int k = 0; k < 4; k++) begin
              if (offset_table[line][4*beat+k] != next_offset[line][4*beat+k]) changed_offsets++;
              offset_table[line][4*beat+k] = next_offset[line][4*beat+k];
            end
          end
        end

        update_motion();
        if (maintained_frames < 2) maintained_frames++;
      end else begin
        maintained_frames = 0;
      end
      frame_count++;
    endfunction

    // BANK MAPPING
    function int bank_of(int line);
      return line / bank_lines;
    endfunction

    function int bank_word(int line, int beat);
      return (line % bank_lines) * beats + beat;
    endfunction

    function int bank_words();
      return bank_lines * beats;
    endfunction

    // BIST SCHEDULE AND FAIL BITS
    // Bank pairs first, then the small macros together. Fail bit b is bank b, bits 12 to 15 the small macros.
    function int bist_groups();
      return offset_banks / 2 + 1;
    endfunction

    function longint bist_group_cycles(int group);
      int words;
      words = group < offset_banks / 2 ? bank_words() : SMALL_GROUP_WORDS;
      return longint'(BIST_SETTLE_CYCLES + 2 * MARCH_OPERATIONS * words + BIST_DRAIN_CYCLES);
    endfunction

    function longint bist_group_start(int group);
      longint start;
      start = 0;
      for (int earlier = 0; earlier < group; earlier++) start += bist_group_cycles(earlier);
      return start;
    endfunction

    // Rising edges of clk from the first that sees test_bist_en with the engine idle to the one that raises
    // test_bist_done
    function longint bist_done_edges();
      return bist_group_start(bist_groups());
    endfunction

    function bit [15:0] bank_fail_bit(int bank);
      bit [15:0] bits;
      bits = '0;
      if (bank >= 0 && bank < offset_banks) bits[bank] = 1'b1;
      return bits;
    endfunction

    function bit [15:0] small_fail_bit(int macro);
      bit [15:0] bits;
      bits = '0;
      if (macro >= 0 && macro < SMALL_MACROS) bits[SMALL_FAIL_BIT + macro] = 1'b1;
      return bits;
    endfunction

    function bit [15:0] bist_group_macros(int group);
      bit [15:0] bits;
      bits = '0;
      if (group < offset_banks / 2) begin
        bits = bank_fail_bit(2 * group) | bank_fail_bit(2 * group + 1);
      end else if (group == offset_banks / 2) begin
        for (int macro = 0; macro < SMALL_MACROS; macro++) bits |= small_fail_bit(macro);
      end
      return bits;
    endfunction

    // PART REGISTER
    // mapped clear: the address answers BAD_ADDRESS with data 0, as in release 1.4
    function void part_answer(output bit mapped, output bit [7:0] value);
      mapped = part_register;
      value = part_register ? COMPACT_PART_VALUE : 8'h00;
    endfunction

    // A frame cut short by rst_n leaves its written-back lines unknown
    function void abort_frame();
      if (active.update_en) table_known = 0;
    endfunction

  endclass

endpackage
