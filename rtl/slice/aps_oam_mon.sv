// OAM monitor of one copy, with block lock, BIP-8 and OAM block extraction per slot.
module aps_oam_mon (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sweep_active,
  input  logic [5:0]   sweep_row,

  input  logic         in_valid,
  input  logic [131:0] in_data,
  input  logic [4:0]   in_slot,

  output logic         out_valid,
  output logic [131:0] out_data,
  output logic [4:0]   out_slot,

  output logic         out_locked,         // slot lock after this pair
  output logic         out_bas,            // BAS block in the first block
  output logic [7:0]   out_sequence,
  output logic [7:0]   out_bip_difference,
  output logic         out_lane_error,     // BAS or APS block in the second block

  output logic         aps_valid,          // APS block in the first block
  output logic [3:0]   aps_request,
  output logic [3:0]   aps_abdr,
  output logic [7:0]   aps_requested,
  output logic [7:0]   aps_bridged
);

  function automatic logic is_oam(input logic [1:0] header, input logic [7:0] code, input logic [3:0] tag);
    return header == 2'b10 && code == 8'h4B && tag == 4'hC;
  endfunction

  function automatic logic [7:0] byte_parity(input logic [63:0] payload);
    logic [7:0] parity;
    parity = '0;
    for (int i = 0; i < 8; i++)
      parity = parity ^ payload[8 * i +: 8];
    return parity;
  endfunction

  // STAGE 0 DECODE
  wire [1:0]  header0 = in_data[1:0];
  wire [63:0] payload0 = in_data[65:2];
  wire [1:0]  header1 = in_data[67:66];
  wire [63:0] payload1 = in_data[131:68];
  wire        oam0 = is_oam(header0, payload0[7:0], payload0[35:32]);
  wire        oam1 = is_oam(header1, payload1[7:0], payload1[35:32]);
  wire        bas_block1 = oam1 & (payload1[11:8] == 4'd1);
  wire        aps_block1 = oam1 & (payload1[11:8] == 4'd2);

  // STAGE 1
  logic         s1_valid;
  logic [4:0]   s1_slot;
  logic [131:0] s1_data;
  logic [1:0]   s1_header_good;
  logic         s1_bas;
  logic         s1_aps;
  logic         s1_lane_error;
  logic [7:0]   s1_parity0;
  logic [7:0]   s1_parity1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      s1_valid <= 1'b0;
    else
      s1_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    s1_slot <= in_slot;
    s1_data <= in_data;
    s1_header_good <= {^header1, ^header0};
    s1_bas <= oam0 & (payload0[11:8] == 4'd1);
    s1_aps <= oam0 & (payload0[11:8] == 4'd2);
    s1_lane_error <= bas_block1 | aps_block1;
    s1_parity0 <= byte_parity(payload0);
    s1_parity1 <= byte_parity(payload1);
  end

  // ROW BYPASS
  logic         s2_valid;
  logic [4:0]   s2_slot;
  logic [20:0]  s2_row;
  logic         s3_valid;
  logic [4:0]   s3_slot;
  logic [20:0]  s3_row;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [45:0]  rf_read_data;            // bits 45:21 written as zero
  /* verilator lint_on UNUSEDSIGNAL */
  logic [20:0]  row;

  always_comb begin
    if (s2_valid && s2_slot == s1_slot)
      row = s2_row;
    else if (s3_valid && s3_slot == s1_slot)
      row = s3_row;
    else
      row = rf_read_data[20:0];
  end

  wire        locked = row[0];
  wire [5:0]  header_count = row[6:1];   // consecutive good headers, or headers in the window when locked
  wire [4:0]  bad_count = row[11:7];
  wire [7:0]  parity = row[19:12];
  wire        armed = row[20];

  // BLOCK LOCK
  logic       locked_next;
  logic [5:0] header_count_next;
  logic [4:0] bad_count_next;

  wire [4:0]  bad_sum = bad_count + {4'd0, ~s1_header_good[0]} + {4'd0, ~s1_header_good[1]};

  always_comb begin
    locked_next = locked;
    header_count_next = header_count;
    bad_count_next = '0;
    if (!locked) begin
      if (s1_header_good == 2'b11) begin
        if (header_count >= 6'd62) begin
          locked_next = 1'b1;
          header_count_next = '0;
        end else begin
          header_count_next = header_count + 6'd2;
        end
      end else begin
        header_count_next = {5'd0, s1_header_good[1]};
      end
    end else if (bad_sum >= 5'd16) begin
      locked_next = 1'b0;
      header_count_next = '0;
    end else if (header_count == 6'd62) begin
      header_count_next = '0;
    end else begin
      header_count_next = header_count + 6'd2;
      bad_count_next = bad_sum;
    end
  end

  // BIP-8
  wire        compare = s1_bas & armed & locked_next;
  wire [7:0]  bip_difference = compare ? (parity ^ s1_data[33:26]) : 8'd0;
  wire [7:0]  parity_next = s1_bas ? s1_parity1 : (parity ^ s1_parity0 ^ s1_parity1);
  wire        armed_next = locked_next & (armed | s1_bas);

  // STAGE 2
  logic       s2_bas;
  logic       s2_aps;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      out_lane_error <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      out_lane_error <= s1_valid & s1_lane_error;
    end
  end

  always_ff @(posedge clk) begin
    s2_slot <= s1_slot;
    s2_row <= {armed_next, parity_next, bad_count_next, header_count_next, locked_next};
    out_data <= s1_data;
    s2_bas <= s1_bas;
    s2_aps <= s1_aps;
    out_bip_difference <= bip_difference;
    s3_slot <= s2_slot;
    s3_row <= s2_row;
  end

  // STATE REGISTER FILE
  // The sweep runs over 64 rows for the engine, so only its first 32 rows are written here.
  wire        rf_write = sweep_active ? ~sweep_row[5] : s2_valid;
  wire [4:0]  rf_write_address = sweep_active ? sweep_row[4:0] : s2_slot;
  wire [45:0] rf_write_data = sweep_active ? 46'd0 : {25'd0, s2_row};

  aps_rf_32x46 state_rf (
    .clk           (clk),
    .read_enable   (in_valid),
    .read_address  (in_slot),
    .read_data     (rf_read_data),
    .write_enable  (rf_write),
    .write_address (rf_write_address),
    .write_data    (rf_write_data)
  );

  // OUTPUTS
  assign out_valid = s2_valid;
  assign out_slot = s2_slot;
  assign out_locked = s2_row[0];
  assign out_bas = s2_valid & s2_bas;
  assign out_sequence = out_data[25:18];
  assign aps_valid = s2_valid & s2_aps;
  assign aps_request = out_data[33:30];
  assign aps_abdr = out_data[29:26];
  assign aps_requested = out_data[45:38];
  assign aps_bridged = out_data[53:46];

endmodule
