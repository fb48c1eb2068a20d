module nuc_model_tb;

  import nuc_model_pkg::*;
  import nuc_scene_pkg::*;

  int failures = 0;
  int flat_frames = 300;
  int alternating_frames = 12;

  nuc_model model;
  int pattern [LINES][COLUMNS];

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL model: %s", message);
  endfunction

  // One frame of a flat scene through the model
  function automatic void run_frame(model_config_t frame_config, bit [15:0] gain, int frame,
                                    int noise_tenths);
    model.begin_frame(frame_config, frame_config.t_ref);
    for (int line = 0; line < LINES; line++) begin
      for (int beat = 0; beat < BEATS; beat++) begin
        bit [191:0] data;
        bit [63:0] result;
        for (int k = 0; k < 4; k++) begin
          int column;
          int raw;
          column = 4 * beat + k;
          raw = 8000 + pattern[line][column];
          if (noise_tenths > 0) raw += noise(frame, line, column, 1, noise_tenths);
          data[48*k +: 48] = pixel(clamp_raw(raw), gain, 16'h0000);
        end
        result = model.correct_beat(line, beat, data);
      end
    end
    model.end_frame();
  endfunction

  function automatic real table_mean();
    real sum;
    sum = 0.0;
    foreach (model.offset_table[line, column]) sum += real'(model.offset_table[line][column]);
    return sum / real'(LINES * COLUMNS);
  endfunction

  // RMS of pattern minus offset, without its mean
  function automatic real residual_rms();
    real sum;
    real square_sum;
    real count;
    count = real'(LINES * COLUMNS);
    sum = 0.0;
    square_sum = 0.0;
    foreach (pattern[line, column]) begin
      real residual;
      residual = real'(pattern[line][column] - model.offset_table[line][column]);
      sum += residual;
      square_sum += residual * residual;
    end
    return $sqrt(square_sum / count - (sum / count) * (sum / count));
  endfunction

  // Part of the original pattern still in the residual, as an RMS
  function automatic real pattern_left();
    real pattern_sum;
    real pattern_square;
    real product;
    real residual_sum;
    real count;
    real pattern_variance;
    count = real'(LINES * COLUMNS);
    pattern_sum = 0.0;
    pattern_square = 0.0;
    product = 0.0;
    residual_sum = 0.0;
    foreach (pattern[line, column]) begin
      real value;
      real residual;
      value = real'(pattern[line][column]);
      residual = value - real'(model.offset_table[line][column]);
      pattern_sum += value;
      pattern_square += value * value;
      residual_sum += residual;
      product += value * residual;
    end
    pattern_variance = pattern_square / count - (pattern_sum / count) * (pattern_sum / count);
    product = product / count - (pattern_sum / count) * (residual_sum / count);
    return product / $sqrt(pattern_variance);
  endfunction

  // REVIEW R7: FLAT SCENE, 6 LSB PATTERN, 2 LSB NOISE, GAIN 1.0
  task automatic flat_scene();
    model_config_t flat_config;
    real start_mean;
    real start_rms;
    real final_rms;
    real left;
    real moved;

    flat_config = RESET_CONFIG;
    flat_config.update_en = 1'b1;
    flat_config.t_ref = 16'd25000;

    foreach (pattern[line, column]) pattern[line][column] = round_real(6.0 * normal(7, line, column, 0));
    model.core_reset();
    model.table_fill(16'sd0);
    start_mean = table_mean();
    start_rms = residual_rms();

    for (int frame = 0; frame < flat_frames; frame++) begin
      run_frame(flat_config, 16'd16384, frame + 1, 20);
    end

    final_rms = residual_rms();
    left = pattern_left();
    moved = table_mean() - start_mean;
    $display("model flat scene: %0d frames, pattern %.3f LSB RMS, pattern left %.3f LSB, residual non-uniformity %.3f LSB RMS, table mean moved %.3f LSB",
             flat_frames, start_rms, left, final_rms, moved);
    if (left >= 1.0 || left <= -1.0) fail($sformatf("flat scene keeps %.3f LSB of its pattern", left));
    if (moved >= 1.0 || moved <= -1.0) fail($sformatf("flat scene moves the table mean by %.3f LSB", moved));
  endtask

  // REVIEW S1: ALTERNATING COLUMNS, GAIN 3.99, UPDATE_RATE 63
  task automatic alternating_columns();
    model_config_t fast_config;
    real amplitude;
    real previous;

    fast_config = RESET_CONFIG;
    fast_config.update_en = 1'b1;
    fast_config.motion_bypass = 1'b1;
    fast_config.update_rate = 6'd63;
    fast_config.t_ref = 16'd25000;

    foreach (pattern[line, column]) pattern[line][column] = column[0] ? -10 : 10;
    model.core_reset();
    model.table_fill(16'sd0);
    previous = 20.0;

    for (int frame = 0; frame < alternating_frames; frame++) begin
      real even_sum;
      real odd_sum;
      run_frame(fast_config, 16'd65372, frame + 1, 0);
      even_sum = 0.0;
      odd_sum = 0.0;
      foreach (pattern[line, column]) begin
        real residual;
        residual = real'(pattern[line][column] - model.offset_table[line][column]);
        if (column[0]) odd_sum += residual;
        else even_sum += residual;
      end
      amplitude = (even_sum - odd_sum) / real'(LINES * COLUMNS / 2);
      $display("model alternating columns: frame %0d, amplitude %.3f LSB, residual %.3f LSB RMS",
               frame + 1, amplitude, residual_rms());
      if ((amplitude > 0.0 ? amplitude : -amplitude) > 0.5 &&
          (amplitude > 0.0 ? amplitude : -amplitude) >= (previous > 0.0 ? previous : -previous))
        fail($sformatf("alternating columns do not shrink in frame %0d", frame + 1));
      previous = amplitude;
    end

    if ((amplitude > 0.0 ? amplitude : -amplitude) >= 0.5)
      fail($sformatf("alternating columns keep %.3f LSB", amplitude));
    if (residual_rms() >= 1.0) fail($sformatf("alternating columns leave %.3f LSB RMS", residual_rms()));
  endtask

  // ARITHMETIC CORNERS
  task automatic arithmetic_corners();
    bit [15:0] value;

    model.core_reset();
    model.begin_frame(RESET_CONFIG, 16'd0);
    value = model.correct_pixel(16'd1000, 16'd16384, 16'd0, 16'sd0);
    if (value != 16'd1000) fail($sformatf("unit gain gives %0d", value));
    value = model.correct_pixel(16'd1000, 16'd16384, 16'd0, 16'sd1001);
    if (value != 16'd0) fail($sformatf("negative result gives %0d", value));
    value = model.correct_pixel(16'hFFFF, 16'hFFFF, 16'd0, -16'sd32768);
    if (value != 16'hFFFF) fail($sformatf("overflow gives %0d", value));
    value = model.correct_pixel(16'd3, 16'd8192, 16'd0, 16'sd0);
    if (value != 16'd2) fail($sformatf("half gain of 3 gives %0d", value));

    model.begin_frame(RESET_CONFIG, 16'd65535);
    value = model.correct_pixel(16'd100, 16'd16384, 16'h8000, 16'sd0);
    if (value != 16'hFFFF) fail($sformatf("largest coupling term gives %0d", value));
    model.begin_frame(RESET_CONFIG, 16'd1000);
    value = model.correct_pixel(16'd5000, 16'd16384, 16'h1000, 16'sd0);
    if (value != 16'd4000) fail($sformatf("coupling 1.0 over 1000 gives %0d", value));
    value = model.correct_pixel(16'd5000, 16'd16384, 16'hF800, 16'sd0);
    if (value != 16'd5500) fail($sformatf("coupling -0.5 over 1000 gives %0d", value));

    if (nuc_model::reciprocal(3) != 349525 || nuc_model::reciprocal(6) != 174763 ||
        nuc_model::reciprocal(7) != 149797 || nuc_model::reciprocal(8) != 131072)
      fail("reciprocal table");
    if (nuc_model::lfsr_step(16'hACE1) != 16'hE270) fail("LFSR step");
  endtask

  // PART FIGURES
  // The specification's figures of each part against those that the model derives from its banks
  task automatic part_figures(string name, int banks, int lines_a_bank, bit has_part_register,
                              longint done_edges, longint bank_group_cycles, int groups, int last_word,
                              bit [7:0] part_value);
    nuc_model part;
    bit mapped;
    bit [7:0] value;
    bit [15:0] all_macros;

    part = new(banks, lines_a_bank, has_part_register);
    if (part.bist_groups() != groups) fail($sformatf("%s: %0d BIST groups", name, part.bist_groups()));
    if (part.bist_done_edges() != done_edges) fail($sformatf("%s: BIST done after %0d edges", name, part.bist_done_edges()));
    if (part.bist_group_cycles(0) != bank_group_cycles || part.bist_group_cycles(groups - 1) != 20496)
      fail($sformatf("%s: BIST groups of %0d and %0d cycles", name, part.bist_group_cycles(0),
                     part.bist_group_cycles(groups - 1)));
    if (part.bist_group_start(groups - 1) != longint'(groups - 1) * bank_group_cycles)
      fail($sformatf("%s: the last BIST group starts at %0d", name, part.bist_group_start(groups - 1)));

    // every fail bit in one group only; bank bits from 0, the small macros at 12 to 15
    all_macros = '0;
    for (int group = 0; group < groups; group++) begin
      if ((all_macros & part.bist_group_macros(group)) != 16'h0000)
        fail($sformatf("%s: BIST group %0d shares a fail bit", name, group));
      all_macros |= part.bist_group_macros(group);
    end
    if (all_macros != (16'hF000 | 16'((1 << banks) - 1)))
      fail($sformatf("%s: the BIST groups cover fail bits %h", name, all_macros));
    if (part.bist_group_macros(1) != 16'h000C || part.bist_group_macros(groups - 1) != 16'hF000)
      fail($sformatf("%s: BIST groups 1 and %0d hold %h and %h", name, groups - 1, part.bist_group_macros(1),
                     part.bist_group_macros(groups - 1)));
    if (part.bank_fail_bit(banks) != 16'h0000 || part.small_fail_bit(3) != 16'h8000)
      fail($sformatf("%s: fail bits out of place", name));

    // bank of each line and the word in it
    if (part.bank_of(0) != 0 || part.bank_of(lines_a_bank - 1) != 0 || part.bank_of(lines_a_bank) != 1 ||
        part.bank_of(LINES - 1) != banks - 1)
      fail($sformatf("%s: bank mapping", name));
    if (part.bank_word(LINES - 1, BEATS - 1) != last_word || part.bank_word(lines_a_bank, 0) != 0 ||
        part.bank_words() != last_word + 1)
      fail($sformatf("%s: word mapping", name));

    part.part_answer(mapped, value);
    if (mapped != has_part_register || value != part_value)
      fail($sformatf("%s: PART answers mapped %b with %h", name, mapped, value));
    $display("model %s: %0d banks of %0d lines, %0d BIST groups, test_bist_done after %0d edges", name, banks,
             lines_a_bank, part.bist_groups(), part.bist_done_edges());
  endtask

  initial begin
    void'($value$plusargs("flat_frames=%d", flat_frames));
    part_figures("nuc", NUC_OFFSET_BANKS, NUC_BANK_LINES, 1'b0, 143472, 20496, 7, 1023, 8'h00);
    part_figures("nuc_compact", COMPACT_OFFSET_BANKS, COMPACT_BANK_LINES, 1'b1, 143424, 40976, 4, 2047, 8'h01);
    model = new();
    arithmetic_corners();
    alternating_columns();
    flat_scene();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d model checks failed", failures);
    end
    $finish;
  end

endmodule
