// Weight bank of a tone
package eq_bank_pkg;

  // At a tone-mapper distance that is a multiple of 8, bank t mod 8 would keep the lanes on
  // one bank for N/D reads in a row. A packet trained at such a distance therefore permutes
  // the banks of each group of eight tones, t[2:0] xor an offset from the group's low and
  // high bits. The address stays t >> 3.
  function automatic logic [2:0] low_offset(input logic [3:0] group_low);
    case (group_low)
      4'd0: low_offset = 3'd1;
      4'd1: low_offset = 3'd5;
      4'd2: low_offset = 3'd5;
      4'd3: low_offset = 3'd5;
      4'd4: low_offset = 3'd7;
      4'd5: low_offset = 3'd7;
      4'd6: low_offset = 3'd1;
      4'd7: low_offset = 3'd1;
      4'd8: low_offset = 3'd4;
      4'd9: low_offset = 3'd7;
      4'd10: low_offset = 3'd1;
      4'd11: low_offset = 3'd0;
      4'd12: low_offset = 3'd4;
      4'd13: low_offset = 3'd7;
      4'd14: low_offset = 3'd4;
      4'd15: low_offset = 3'd6;
    endcase
  endfunction

  function automatic logic [2:0] high_offset(input logic [3:0] group_high);
    case (group_high)
      4'd0: high_offset = 3'd5;
      4'd1: high_offset = 3'd0;
      4'd2: high_offset = 3'd7;
      4'd3: high_offset = 3'd5;
      4'd4: high_offset = 3'd2;
      4'd5: high_offset = 3'd1;
      4'd6: high_offset = 3'd7;
      4'd7: high_offset = 3'd0;
      4'd8: high_offset = 3'd3;
      4'd9: high_offset = 3'd4;
      4'd10: high_offset = 3'd2;
      4'd11: high_offset = 3'd3;
      4'd12: high_offset = 3'd6;
      4'd13: high_offset = 3'd6;
      4'd14: high_offset = 3'd7;
      4'd15: high_offset = 3'd1;
    endcase
  endfunction

  function automatic logic [2:0] group_offset(input logic [7:0] group, input logic permuted);
    group_offset = permuted ? low_offset(group[3:0]) ^ high_offset(group[7:4]) : 3'd0;
  endfunction

  function automatic logic [2:0] weight_bank(input logic [10:0] tone, input logic permuted);
    weight_bank = tone[2:0] ^ group_offset(tone[10:3], permuted);
  endfunction

endpackage
