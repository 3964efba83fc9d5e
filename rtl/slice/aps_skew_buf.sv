// Skew buffer of one copy, with valid pairs packed two to an SRAM word and a four-entry pair queue.
module aps_skew_buf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [131:0] in_data,
  input  logic [4:0]   in_slot,
  output logic [10:0]  write_index,      // index that the next valid pair gets

  input  logic         flush,            // reader jumps to the newest pair
  input  logic         load,             // reader restarts at load_index
  input  logic [10:0]  load_index,
  output logic [10:0]  pop_index,        // index of the queue head

  output logic         head_valid,
  output logic [131:0] head_data,
  output logic [4:0]   head_slot,
  input  logic         pop
);

  // WRITE SIDE
  logic         phase;                   // 1 in read cycles, 0 in write cycles
  logic         word_pending;
  logic [10:0]  commit_index;            // pairs below it are in the SRAM
  logic [136:0] assembly_pair;           // lane 0, {slot, data}
  logic [273:0] word_pair;               // {lane 1, lane 0}
  logic         assembly_clk;
  logic         word_clk;

  wire          assembly_load = in_valid & ~write_index[0];
  wire          word_load = in_valid & write_index[0];
  wire          sram_write = ~phase & word_pending;
  wire [10:0]   write_index_next = write_index + {10'd0, in_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
      write_index <= '0;
      word_pending <= 1'b0;
      commit_index <= '0;
    end else begin
      phase <= ~phase;
      write_index <= write_index_next;
      if (word_load)
        word_pending <= 1'b1;
      else if (sram_write)
        word_pending <= 1'b0;
      if (sram_write)
        commit_index <= commit_index + 11'd2;
    end
  end

  aps_icg assembly_gate (
    .clk         (clk),
    .enable      (assembly_load),
    .test_enable (scan_en),
    .gated_clk   (assembly_clk)
  );

  always_ff @(posedge assembly_clk)
    assembly_pair <= {in_slot, in_data};

  aps_icg word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk)
    word_pair <= {in_slot, in_data, assembly_pair};

  // READ DECISION
  logic [10:0]  read_index;
  logic         read_pending;            // read data arrives in this cycle
  logic         read_both;               // both lanes of that word are wanted
  logic [2:0]   queue_count;
  logic [1:0]   queue_head;

  wire [10:0]   commit_distance = commit_index - read_index;
  wire [10:0]   write_distance = write_index - read_index;
  wire          read_below_commit = ~commit_distance[10] & (commit_distance != 11'd0);
  wire          read_below_write = ~write_distance[10] & (write_distance != 11'd0);
  wire [2:0]    queue_room_used = queue_count - {2'd0, pop};
  wire          reader_reset = flush | load;

  wire          read_issue = phase & read_below_commit & ~reader_reset
                           & (read_index[0] ? (queue_room_used <= 3'd3) : (queue_room_used <= 3'd2));
  wire          bypass = ~read_pending & ~read_below_commit & read_below_write & ~reader_reset
                       & (queue_room_used <= 3'd3);

  // SRAMS
  wire          sram_enable = sram_write | read_issue;
  wire [7:0]    sram_address = phase ? read_index[8:1] : commit_index[8:1];
  wire [136:0]  word_lane0 = word_pair[136:0];
  wire [136:0]  word_lane1 = word_pair[273:137];
  logic [127:0] payload0_read;
  logic [127:0] payload1_read;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]  side_read;               // bits 31:18 written as zero
  /* verilator lint_on UNUSEDSIGNAL */

  aps_ram_256x128 payload0_ram (
    .clk          (clk),
    .enable       (sram_enable),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   ({word_lane0[131:68], word_lane0[65:2]}),
    .read_data    (payload0_read)
  );

  aps_ram_256x128 payload1_ram (
    .clk          (clk),
    .enable       (sram_enable),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   ({word_lane1[131:68], word_lane1[65:2]}),
    .read_data    (payload1_read)
  );

  aps_ram_256x32 side_ram (
    .clk          (clk),
    .enable       (sram_enable),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   ({14'd0, word_lane1[136:132], word_lane0[136:132],
                    word_lane1[67:66], word_lane1[1:0], word_lane0[67:66], word_lane0[1:0]}),
    .read_data    (side_read)
  );

  wire [136:0]  read_lane0 = {side_read[12:8], payload0_read[127:64], side_read[3:2],
                              payload0_read[63:0], side_read[1:0]};
  wire [136:0]  read_lane1 = {side_read[17:13], payload1_read[127:64], side_read[7:6],
                              payload1_read[63:0], side_read[5:4]};

  // QUEUE PUSHES
  wire          bypass_from_assembly = ~read_index[0] & write_index[0]
                                     & (write_index[10:1] == read_index[10:1]);
  wire [136:0]  bypass_pair = bypass_from_assembly ? assembly_pair
                            : (read_index[0] ? word_lane1 : word_lane0);
  wire          push_first = read_pending | bypass;
  wire          push_second = read_pending & read_both;
  wire          first_from_lane1 = read_pending & ~read_both;
  wire [136:0]  first_pair = read_pending ? read_lane0 : bypass_pair;
  wire [1:0]    queue_tail = queue_head + queue_count[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= '0;
      pop_index <= '0;
      read_pending <= 1'b0;
      read_both <= 1'b0;
      queue_count <= '0;
      queue_head <= '0;
    end else begin
      read_pending <= read_issue;
      read_both <= ~read_index[0];
      if (load) begin
        read_index <= load_index;
        pop_index <= load_index;
        queue_count <= '0;
      end else if (flush) begin
        read_index <= write_index_next;
        pop_index <= write_index_next;
        queue_count <= '0;
      end else begin
        if (read_issue)
          read_index <= read_index + (read_index[0] ? 11'd1 : 11'd2);
        else if (bypass)
          read_index <= read_index + 11'd1;
        if (pop) begin
          pop_index <= pop_index + 11'd1;
          queue_head <= queue_head + 2'd1;
        end
        queue_count <= queue_room_used + {2'd0, push_first} + {2'd0, push_second};
      end
    end
  end

  // QUEUE ENTRIES
  logic [136:0] entry_pair [4];

  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic         entry_clk;
    logic [136:0] entry;
    wire  write_first = push_first & (queue_tail == 2'(i));
    wire  write_second = push_second & (queue_tail + 2'd1 == 2'(i));
    wire  take_lane1 = write_second | (write_first & first_from_lane1);

    aps_icg entry_gate (
      .clk         (clk),
      .enable      (write_first | write_second),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry <= take_lane1 ? read_lane1 : first_pair;

    assign entry_pair[i] = entry;
  end

  assign head_valid = queue_count != 3'd0;
  assign head_data = entry_pair[queue_head][131:0];
  assign head_slot = entry_pair[queue_head][136:132];

endmodule
