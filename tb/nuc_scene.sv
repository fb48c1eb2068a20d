package nuc_scene_pkg;

  // HASH AND NOISE
  function automatic bit [31:0] mix(bit [31:0] value);
    bit [31:0] result;
    result = value;
    result = result ^ (result >> 16);
    result = result * 32'h7FEB352D;
    result = result ^ (result >> 15);
    result = result * 32'h846CA68B;
    result = result ^ (result >> 16);
    return result;
  endfunction

  function automatic bit [31:0] hash(int seed, int a, int b, int c);
    return mix(mix(mix(mix(32'(seed)) ^ 32'(a)) ^ 32'(b)) ^ 32'(c));
  endfunction

  // Sum of twelve uniform values, close to a unit normal
  function automatic real normal(int seed, int a, int b, int c);
    real sum;
    sum = 0.0;
    for (int i = 0; i < 6; i++) begin
      bit [31:0] word;
      word = hash(seed, a, b, c * 8 + i);
      sum += real'(word[15:0]) / 65536.0;
      sum += real'(word[31:16]) / 65536.0;
    end
    return sum - 6.0;
  endfunction

  // Cheap noise from one hash: sum of four bytes, scaled to a standard deviation in LSB
  function automatic int noise(int seed, int a, int b, int c, int sigma_tenths);
    bit [31:0] word;
    int sum;
    word = hash(seed, a, b, c);
    sum = int'(word[7:0]) + int'(word[15:8]) + int'(word[23:16]) + int'(word[31:24]) - 510;
    return (sum * sigma_tenths * 10 + (sum >= 0 ? 7390 : -7390)) / 14780;
  endfunction

  function automatic int round_real(real value);
    if (value >= 0.0) return int'($floor(value + 0.5));
    return -int'($floor(-value + 0.5));
  endfunction

  function automatic bit [15:0] clamp_raw(int value);
    if (value < 0) return 16'd0;
    if (value > 65535) return 16'hFFFF;
    return 16'(value);
  endfunction

  function automatic bit [47:0] pixel(bit [15:0] raw, bit [15:0] gain, bit [15:0] coupling);
    return {coupling, gain, raw};
  endfunction

endpackage
