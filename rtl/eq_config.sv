// Configuration registers. Words land in the shadow copy at once, and the active copy
// takes the whole shadow copy, decoded, at each LTF1 start marker.
module eq_config (
  input  logic             clk,
  input  logic             rst,
  input  logic             write_valid,
  input  logic [5:0]       write_address,
  input  logic [31:0]      write_value,
  input  logic             activate,
  output logic [11:0]      tone_count,
  output logic [11:0]      distance,
  output logic [15:0]      noise_var,
  output logic [31:0]      pilot_sign,
  output logic [6:0]       weak_limit,
  output logic [7:0]       blank_limit,
  output logic [7:0]       coast_limit,
  output logic [3:0]       kp,
  output logic [3:0]       ki,
  output logic [15:0]      slope_scale,
  output logic [6:0]       ltf_seed,
  output logic [15:0][10:0] pilot_tone
);

  localparam logic [11:0] RESET_TONE_COUNT = 12'd2048;
  localparam logic [11:0] RESET_DISTANCE = 12'd1;
  localparam logic [15:0] RESET_NOISE_VAR = 16'd1;
  localparam logic [23:0] RESET_THRESHOLDS = 24'h804008;
  localparam logic [31:0] RESET_LOOP = 32'h40000041;

  // Shadow copy
  logic [11:0]       shadow_tone_count;
  logic [11:0]       shadow_distance;
  logic [15:0]       shadow_noise_var;
  logic [31:0]       shadow_pilot_sign;
  logic [23:0]       shadow_thresholds;
  logic [31:0]       shadow_loop;
  logic [6:0]        shadow_seed;
  logic [15:0][10:0] shadow_pilot_tone;

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_tone_count <= RESET_TONE_COUNT;
      shadow_distance <= RESET_DISTANCE;
      shadow_noise_var <= RESET_NOISE_VAR;
      shadow_pilot_sign <= '0;
      shadow_thresholds <= RESET_THRESHOLDS;
      shadow_loop <= RESET_LOOP;
      shadow_seed <= '0;
      for (int i = 0; i < 16; i++) begin
        shadow_pilot_tone[i] <= 11'(64 + 128 * i);
      end
    end else if (write_valid) begin
      case (write_address)
        6'h00: shadow_tone_count <= write_value[11:0];
        6'h01: shadow_distance <= write_value[11:0];
        6'h02: shadow_noise_var <= write_value[15:0];
        6'h03: shadow_pilot_sign <= write_value;
        6'h04: shadow_thresholds <= write_value[23:0];
        6'h05: shadow_loop <= write_value;
        6'h06: shadow_seed <= write_value[6:0];
        default: begin
          if (write_address[5:4] == 2'b01) begin
            shadow_pilot_tone[write_address[3:0]] <= write_value[10:0];
          end
        end
      endcase
    end
  end

  // Decoding of the shadow values
  logic [11:0] decoded_tone_count;
  logic [11:0] decoded_distance;

  always_comb begin
    if (shadow_tone_count >= 12'd16 && shadow_tone_count <= 12'd2048 && shadow_tone_count[2:0] == 3'd0) begin
      decoded_tone_count = shadow_tone_count;
    end else begin
      decoded_tone_count = 12'd2048;
    end

    if (shadow_distance == 12'd0) begin
      decoded_distance = 12'd1;
    end else if (shadow_distance > decoded_tone_count) begin
      decoded_distance = decoded_tone_count;
    end else begin
      decoded_distance = shadow_distance;
    end
  end

  // Active copy
  always_ff @(posedge clk) begin
    if (rst) begin
      tone_count <= RESET_TONE_COUNT;
      distance <= RESET_DISTANCE;
      noise_var <= RESET_NOISE_VAR;
      pilot_sign <= '0;
      weak_limit <= RESET_THRESHOLDS[6:0];
      blank_limit <= RESET_THRESHOLDS[15:8];
      coast_limit <= RESET_THRESHOLDS[23:16];
      kp <= RESET_LOOP[3:0];
      ki <= RESET_LOOP[7:4];
      slope_scale <= RESET_LOOP[31:16];
      ltf_seed <= '0;
      for (int i = 0; i < 16; i++) begin
        pilot_tone[i] <= 11'(64 + 128 * i);
      end
    end else if (activate) begin
      tone_count <= decoded_tone_count;
      distance <= decoded_distance;
      noise_var <= (shadow_noise_var == 16'd0) ? 16'd1 : shadow_noise_var;
      pilot_sign <= shadow_pilot_sign;
      weak_limit <= shadow_thresholds[6:0];
      blank_limit <= shadow_thresholds[15:8];
      coast_limit <= shadow_thresholds[23:16];
      kp <= shadow_loop[3:0];
      ki <= shadow_loop[7:4];
      slope_scale <= shadow_loop[31:16];
      ltf_seed <= shadow_seed;
      pilot_tone <= shadow_pilot_tone;
    end
  end

endmodule
