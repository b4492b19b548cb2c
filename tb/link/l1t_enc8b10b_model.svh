// 8b/10b encoder for the link testbenches, {abcdei, fghj} with a in bit 9

// abcdei for running disparity minus
function automatic logic [5:0] tb_six_minus(input logic [4:0] value);
  case (value)
    5'd0:  return 6'b100111;
    5'd1:  return 6'b011101;
    5'd2:  return 6'b101101;
    5'd3:  return 6'b110001;
    5'd4:  return 6'b110101;
    5'd5:  return 6'b101001;
    5'd6:  return 6'b011001;
    5'd7:  return 6'b111000;
    5'd8:  return 6'b111001;
    5'd9:  return 6'b100101;
    5'd10: return 6'b010101;
    5'd11: return 6'b110100;
    5'd12: return 6'b001101;
    5'd13: return 6'b101100;
    5'd14: return 6'b011100;
    5'd15: return 6'b010111;
    5'd16: return 6'b011011;
    5'd17: return 6'b100011;
    5'd18: return 6'b010011;
    5'd19: return 6'b110010;
    5'd20: return 6'b001011;
    5'd21: return 6'b101010;
    5'd22: return 6'b011010;
    5'd23: return 6'b111010;
    5'd24: return 6'b110011;
    5'd25: return 6'b100110;
    5'd26: return 6'b010110;
    5'd27: return 6'b110110;
    5'd28: return 6'b001110;
    5'd29: return 6'b101110;
    5'd30: return 6'b011110;
    default: return 6'b101011;
  endcase
endfunction

// fghj for running disparity minus, primary x.7
function automatic logic [3:0] tb_four_minus(input logic [2:0] value);
  case (value)
    3'd0: return 4'b1011;
    3'd1: return 4'b1001;
    3'd2: return 4'b0101;
    3'd3: return 4'b1100;
    3'd4: return 4'b1101;
    3'd5: return 4'b1010;
    3'd6: return 4'b0110;
    default: return 4'b1110;
  endcase
endfunction

function automatic int tb_ones(input logic [5:0] bits);
  int count;
  count = 0;
  for (int i = 0; i < 6; i++) count += int'(bits[i]);
  return count;
endfunction

// Returns {disparity after, code}. Positive disparity is 1.
function automatic logic [10:0] tb_encode(input logic [7:0] data, input logic control, input logic disparity);
  logic [4:0] low;
  logic [2:0] high;
  logic [5:0] six;
  logic [3:0] four;
  logic       middle;
  logic       alternate;
  logic [9:0] code;
  logic       after;

  low  = data[4:0];
  high = data[7:5];

  // K28.y is the complement of its minus form
  if (control && low == 5'd28) begin
    case (high)
      3'd0: code = 10'b001111_0100;
      3'd1: code = 10'b001111_1001;
      3'd2: code = 10'b001111_0101;
      3'd3: code = 10'b001111_0011;
      3'd4: code = 10'b001111_0010;
      3'd5: code = 10'b001111_1010;
      3'd6: code = 10'b001111_0110;
      default: code = 10'b001111_1000;
    endcase
    if (disparity) code = ~code;
  end else begin
    six = tb_six_minus(low);
    if (disparity && (tb_ones(six) != 3 || six == 6'b111000)) six = ~six;

    if (tb_ones(six) > 3 || six == 6'b000111)      middle = 1'b1;
    else if (tb_ones(six) < 3 || six == 6'b111000) middle = 1'b0;
    else                                           middle = disparity;

    alternate = (high == 3'd7) &&
                (control ||
                 (!middle && (low == 5'd17 || low == 5'd18 || low == 5'd20)) ||
                 (middle && (low == 5'd11 || low == 5'd13 || low == 5'd14)));
    four = alternate ? 4'b0111 : tb_four_minus(high);
    if (middle && (four != 4'b1001 && four != 4'b0101 && four != 4'b1010 && four != 4'b0110)) four = ~four;
    code = {six, four};
  end

  // disparity after the code
  begin
    int ones_six;
    int ones_four;
    ones_six  = tb_ones(code[9:4]);
    ones_four = tb_ones({2'b00, code[3:0]});
    if (ones_six > 3 || code[9:4] == 6'b000111)      middle = 1'b1;
    else if (ones_six < 3 || code[9:4] == 6'b111000) middle = 1'b0;
    else                                             middle = disparity;
    if (ones_four > 2 || code[3:0] == 4'b0011)      after = 1'b1;
    else if (ones_four < 2 || code[3:0] == 4'b1100) after = 1'b0;
    else                                            after = middle;
  end

  return {after, code};
endfunction

function automatic logic tb_control_allowed(input logic [7:0] data);
  return data[4:0] == 5'd28 || data == 8'hF7 || data == 8'hFB || data == 8'hFD || data == 8'hFE;
endfunction
