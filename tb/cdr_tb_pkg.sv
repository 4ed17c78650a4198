package cdr_tb_pkg;

  // CHARACTER KINDS
  localparam int CHAR_DATA      = 0;
  localparam int CHAR_INVALID   = 1;                   // 111100 0100 or its complement
  localparam int CHAR_DISPARITY = 2;                   // valid character in the wrong disparity
  localparam int CHAR_K         = 3;
  localparam int CHAR_R6        = 4;                   // D30.5 D3.7 D9.4 D18.0 with bit 24 flipped
  localparam int CHAR_FLIP      = 5;                   // one random bit flipped
  localparam int CHAR_VALUE     = 6;                   // data character of a given value
  localparam int CHAR_SEVEN     = 7;                   // D7.y in the wrong form, detail is the disparity it needs
  localparam int CHAR_NOISE     = 8;                   // NOISE_CHARS characters of runs of 6 to 9 equal bits
  localparam int NOISE_CHARS    = 8;

  // COUNTER KINDS
  localparam int COUNT_CODE      = 0;
  localparam int COUNT_DISPARITY = 1;
  localparam int COUNT_PARITY    = 2;
  localparam int COUNT_LOCK_LOSS = 3;
  localparam int COUNT_OVERFLOW  = 4;
  localparam int COUNT_UPSET     = 5;
  localparam int COUNT_KINDS     = 6;

  // 5B/6B TABLE, negative running disparity, bit a in bit 5
  function automatic logic [5:0] six_negative(int x);
    case (x)
      0:  return 6'b100111;
      1:  return 6'b011101;
      2:  return 6'b101101;
      3:  return 6'b110001;
      4:  return 6'b110101;
      5:  return 6'b101001;
      6:  return 6'b011001;
      7:  return 6'b111000;
      8:  return 6'b111001;
      9:  return 6'b100101;
      10: return 6'b010101;
      11: return 6'b110100;
      12: return 6'b001101;
      13: return 6'b101100;
      14: return 6'b011100;
      15: return 6'b010111;
      16: return 6'b011011;
      17: return 6'b100011;
      18: return 6'b010011;
      19: return 6'b110010;
      20: return 6'b001011;
      21: return 6'b101010;
      22: return 6'b011010;
      23: return 6'b111010;
      24: return 6'b110011;
      25: return 6'b100110;
      26: return 6'b010110;
      27: return 6'b110110;
      28: return 6'b001110;
      29: return 6'b101110;
      30: return 6'b011110;
      default: return 6'b101011;
    endcase
  endfunction

  // 3B/4B TABLE, negative running disparity, bit f in bit 3
  function automatic logic [3:0] four_negative(int y, bit alternate);
    case (y)
      0: return 4'b1011;
      1: return 4'b1001;
      2: return 4'b0101;
      3: return 4'b1100;
      4: return 4'b1101;
      5: return 4'b1010;
      6: return 4'b0110;
      default: return alternate ? 4'b0111 : 4'b1110;
    endcase
  endfunction

  function automatic int ones(logic [9:0] value);
    int count = 0;
    for (int i = 0; i < 10; i++) count += value[i];
    return count;
  endfunction

  // Running disparity after one sub-block, taken from the received bits as a decoder sees them.
  // 000111 and 0011 leave it positive and 111000 and 1100 negative, even where they break the rule.
  function automatic bit disparity_after(bit rd_positive, logic [9:0] block, int width);
    int count = ones(block);
    if (2 * count > width) return 1'b1;
    if (2 * count < width) return 1'b0;
    if (width == 6 && block[5:0] == 6'b000111) return 1'b1;
    if (width == 6 && block[5:0] == 6'b111000) return 1'b0;
    if (width == 4 && block[3:0] == 4'b0011) return 1'b1;
    if (width == 4 && block[3:0] == 4'b1100) return 1'b0;
    return rd_positive;
  endfunction

  function automatic bit disparity_after_char(bit rd_positive, logic [9:0] code);
    bit rd = disparity_after(rd_positive, {4'b0, code[9:4]}, 6);
    return disparity_after(rd, {6'b0, code[3:0]}, 4);
  endfunction

  // ENCODER
  function automatic logic [9:0] encode(logic [7:0] value, bit k, inout bit rd_positive);
    int         x = int'(value[4:0]);
    int         y = int'(value[7:5]);
    bit         k28 = k && x == 28;
    logic [5:0] six;
    logic [3:0] four;
    bit         alternate;

    six = k28 ? 6'b001111 : six_negative(x);
    if (rd_positive && (ones({4'b0, six}) != 3 || x == 7)) six = ~six;
    rd_positive = disparity_after(rd_positive, {4'b0, six}, 6);

    alternate = k || (!rd_positive && (x == 17 || x == 18 || x == 20))
                   || (rd_positive && (x == 11 || x == 13 || x == 14));
    four = four_negative(y, alternate);
    if (k28) begin
      // K28 complements the neutral codes as well
      four = four_negative(y, 1'b1);
      if (y == 0 || y == 3 || y == 4 || y == 7) four = ~four;
      if (!rd_positive) four = ~four;
    end else if (rd_positive && (ones({6'b0, four}) != 2 || y == 3)) begin
      four = ~four;
    end
    rd_positive = disparity_after(rd_positive, {6'b0, four}, 4);
    return {six, four};
  endfunction

  // The twelve control characters
  function automatic logic [7:0] k_value(int index);
    case (index)
      8:  return 8'hF7;                                // K23.7
      9:  return 8'hFB;                                // K27.7
      10: return 8'hFD;                                // K29.7
      11: return 8'hFE;                                // K30.7
      default: return {index[2:0], 5'd28};             // K28.0 to K28.7
    endcase
  endfunction

  function automatic int longest_run(logic [9:0] code);
    int best = 1;
    int run = 1;
    for (int i = 1; i < 10; i++) begin
      run = code[i] == code[i - 1] ? run + 1 : 1;
      if (run > best) best = run;
    end
    return best;
  endfunction

endpackage
