`timescale 1ps/1ps
// Directed tests of aps_top around a stand-in slice.
module top_tb;
  parameter int NUM_SLICES = 8;

  // PORTS
  logic        core_clk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_axi_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [9:0]  scan_in = '0;
  logic [9:0]  scan_out;
  logic        alarm_irq;
  logic [31:0] alarm_status;
  logic        axi_phase;
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [15:0] axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [15:0] axi_araddr = '0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic wk0_valid = 0, pt0_valid = 0, aps0_ready = 1;
  logic [131:0] wk0_data = '0, pt0_data = '0;
  logic [4:0] wk0_slot = '0, pt0_slot = '0;
  logic sel0_valid, aps0_valid;
  logic [131:0] sel0_data;
  logic [4:0] sel0_slot;
  logic [47:0] aps0_data;
  logic wk1_valid = 0, pt1_valid = 0, aps1_ready = 1;
  logic [131:0] wk1_data = '0, pt1_data = '0;
  logic [4:0] wk1_slot = '0, pt1_slot = '0;
  logic sel1_valid, aps1_valid;
  logic [131:0] sel1_data;
  logic [4:0] sel1_slot;
  logic [47:0] aps1_data;
  logic wk2_valid = 0, pt2_valid = 0, aps2_ready = 1;
  logic [131:0] wk2_data = '0, pt2_data = '0;
  logic [4:0] wk2_slot = '0, pt2_slot = '0;
  logic sel2_valid, aps2_valid;
  logic [131:0] sel2_data;
  logic [4:0] sel2_slot;
  logic [47:0] aps2_data;
  logic wk3_valid = 0, pt3_valid = 0, aps3_ready = 1;
  logic [131:0] wk3_data = '0, pt3_data = '0;
  logic [4:0] wk3_slot = '0, pt3_slot = '0;
  logic sel3_valid, aps3_valid;
  logic [131:0] sel3_data;
  logic [4:0] sel3_slot;
  logic [47:0] aps3_data;
  logic wk4_valid = 0, pt4_valid = 0, aps4_ready = 1;
  logic [131:0] wk4_data = '0, pt4_data = '0;
  logic [4:0] wk4_slot = '0, pt4_slot = '0;
  logic sel4_valid, aps4_valid;
  logic [131:0] sel4_data;
  logic [4:0] sel4_slot;
  logic [47:0] aps4_data;
  logic wk5_valid = 0, pt5_valid = 0, aps5_ready = 1;
  logic [131:0] wk5_data = '0, pt5_data = '0;
  logic [4:0] wk5_slot = '0, pt5_slot = '0;
  logic sel5_valid, aps5_valid;
  logic [131:0] sel5_data;
  logic [4:0] sel5_slot;
  logic [47:0] aps5_data;
  logic wk6_valid = 0, pt6_valid = 0, aps6_ready = 1;
  logic [131:0] wk6_data = '0, pt6_data = '0;
  logic [4:0] wk6_slot = '0, pt6_slot = '0;
  logic sel6_valid, aps6_valid;
  logic [131:0] sel6_data;
  logic [4:0] sel6_slot;
  logic [47:0] aps6_data;
  logic wk7_valid = 0, pt7_valid = 0, aps7_ready = 1;
  logic [131:0] wk7_data = '0, pt7_data = '0;
  logic [4:0] wk7_slot = '0, pt7_slot = '0;
  logic sel7_valid, aps7_valid;
  logic [131:0] sel7_data;
  logic [4:0] sel7_slot;
  logic [47:0] aps7_data;
  aps_top #(.NUM_SLICES(NUM_SLICES)) dut (.*);

  always #470 core_clk = ~core_clk;

  wire [7:0] sel_valid_all = {sel7_valid, sel6_valid, sel5_valid, sel4_valid, sel3_valid, sel2_valid, sel1_valid, sel0_valid};
  wire [7:0][131:0] sel_data_all = {sel7_data, sel6_data, sel5_data, sel4_data, sel3_data, sel2_data, sel1_data, sel0_data};
  wire [7:0][4:0] sel_slot_all = {sel7_slot, sel6_slot, sel5_slot, sel4_slot, sel3_slot, sel2_slot, sel1_slot, sel0_slot};
  wire [7:0] aps_valid_all = {aps7_valid, aps6_valid, aps5_valid, aps4_valid, aps3_valid, aps2_valid, aps1_valid, aps0_valid};
  wire [7:0][47:0] aps_data_all = {aps7_data, aps6_data, aps5_data, aps4_data, aps3_data, aps2_data, aps1_data, aps0_data};
  wire [7:0] aps_ready_all = {aps7_ready, aps6_ready, aps5_ready, aps4_ready, aps3_ready, aps2_ready, aps1_ready, aps0_ready};
  wire [7:0] wk_valid_all = {wk7_valid, wk6_valid, wk5_valid, wk4_valid, wk3_valid, wk2_valid, wk1_valid, wk0_valid};
  wire [7:0][131:0] wk_data_all = {wk7_data, wk6_data, wk5_data, wk4_data, wk3_data, wk2_data, wk1_data, wk0_data};
  wire [7:0][4:0] wk_slot_all = {wk7_slot, wk6_slot, wk5_slot, wk4_slot, wk3_slot, wk2_slot, wk1_slot, wk0_slot};
  wire [7:0][131:0] pt_data_all = {pt7_data, pt6_data, pt5_data, pt4_data, pt3_data, pt2_data, pt1_data, pt0_data};
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] SLICES = 16'h0004;
  localparam logic [15:0] TICK_MS = 16'h0008;
  localparam logic [15:0] TICK_S = 16'h000C;
  localparam logic [15:0] STICKY = 16'h0010;
  localparam logic [15:0] MASK = 16'h0014;
  localparam logic [15:0] LIVE = 16'h0018;
  localparam logic [15:0] SCRATCH = 16'h001C;

  int errors = 0;
  longint unsigned cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  function automatic void fail(string msg);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, msg);
  endfunction

  function automatic logic [15:0] slice_addr(int slice, int word);
    return 16'((slice + 1) * 4096 + word * 4);
  endfunction

  // STAND-IN KNOBS AND PROBES
  int unsigned knob_sweep [8];
  int unsigned knob_ack_delay [8];
  int unsigned knob_aps_rate [8];
  bit          knob_aps_enable [8];
  bit [7:0]    probe_protocol_error;
  bit [7:0]    probe_cfg_ready;
  int unsigned probe_tick_ms [8];
  int unsigned probe_tick_s [8];
  logic [39:0] probe_aps_count [8];
  bit [7:0]    probe_slice_tick_ms;
  bit [7:0]    probe_slice_tick_s;

  bit check_ports = 0;
  bit driving = 0;

  initial
    for (int i = 0; i < 8; i++) begin
      knob_sweep[i] = 64;
      knob_ack_delay[i] = 3;
      knob_aps_rate[i] = 100;
      knob_aps_enable[i] = 0;
    end

  for (genvar i = 0; i < 8; i++) begin : g_probe
    if (i < NUM_SLICES) begin : g_present
      always @(negedge core_clk) begin
        dut.g_slice[i].g_present.u_slice.sweep_cycles = knob_sweep[i];
        dut.g_slice[i].g_present.u_slice.ack_delay = knob_ack_delay[i];
        dut.g_slice[i].g_present.u_slice.aps_rate = knob_aps_rate[i];
        dut.g_slice[i].g_present.u_slice.aps_enable = knob_aps_enable[i];
      end
      assign probe_protocol_error[i] = dut.g_slice[i].g_present.u_slice.protocol_error;
      assign probe_cfg_ready[i] = dut.g_slice[i].g_present.u_slice.cfg_ready;
      assign probe_tick_ms[i] = dut.g_slice[i].g_present.u_slice.tick_ms_count;
      assign probe_tick_s[i] = dut.g_slice[i].g_present.u_slice.tick_s_count;
      assign probe_aps_count[i] = dut.g_slice[i].g_present.u_slice.aps_count;
      assign probe_slice_tick_ms[i] = dut.g_slice[i].g_present.slice_tick_ms;
      assign probe_slice_tick_s[i] = dut.g_slice[i].g_present.slice_tick_s;

      // Port latency: one register each way
      logic         wk_valid_q;
      logic [131:0] wk_data_q;
      logic [4:0]   wk_slot_q;
      logic [131:0] pt_data_q;
      logic         sel_valid_q;
      logic [131:0] sel_data_q;
      logic [4:0]   sel_slot_q;
      bit           primed = 0;
      // The retiming registers see the core reset one edge after the west
      // logic, through their column's reset register.
      bit           retime_live = 0;
      always @(negedge core_clk)
        retime_live <= (dut.g_slice[i].g_present.u_retime.rst_n === 1'b1);
      always @(posedge core_clk) begin
        wk_valid_q <= wk_valid_all[i];
        wk_data_q <= wk_data_all[i];
        wk_slot_q <= wk_slot_all[i];
        pt_data_q <= pt_data_all[i];
        sel_valid_q <= dut.g_slice[i].g_present.slice_sel_valid;
        sel_data_q <= dut.g_slice[i].g_present.slice_sel_data;
        sel_slot_q <= dut.g_slice[i].g_present.slice_sel_slot;
      end
      always @(negedge core_clk)
        if (check_ports) begin
          if (primed && retime_live && dut.g_slice[i].g_present.u_retime.rst_n === 1'b1) begin
            if (dut.g_slice[i].g_present.slice_wk_valid !== wk_valid_q ||
                dut.g_slice[i].g_present.slice_wk_data !== wk_data_q ||
                dut.g_slice[i].g_present.slice_wk_slot !== wk_slot_q ||
                dut.g_slice[i].g_present.slice_pt_data !== pt_data_q)
              fail($sformatf("slice %0d copy port is not the top port one cycle earlier", i));
            if (sel_valid_all[i] !== sel_valid_q || (sel_valid_q && (sel_data_all[i] !== sel_data_q || sel_slot_all[i] !== sel_slot_q)))
              fail($sformatf("slice %0d selected port is not the slice port one cycle earlier", i));
          end
          primed = 1;
        end else
          primed = 0;
    end else begin : g_absent
      assign probe_protocol_error[i] = 1'b0;
      assign probe_cfg_ready[i] = 1'b1;
      assign probe_tick_ms[i] = 0;
      assign probe_tick_s[i] = 0;
      assign probe_aps_count[i] = '0;
      assign probe_slice_tick_ms[i] = 1'b0;
      assign probe_slice_tick_s[i] = 1'b0;
      always @(negedge core_clk)
        if (sel_valid_all[i] !== 1'b0 || sel_data_all[i] !== '0 || sel_slot_all[i] !== '0 ||
            aps_valid_all[i] !== 1'b0 || aps_data_all[i] !== '0)
          fail($sformatf("absent slice %0d drives an output", i));
    end
  end

  task automatic drive_copies(input bit randomize, input int unsigned valid_pct);
    wk0_valid = randomize && ($urandom % 100) < valid_pct;
    pt0_valid = randomize && ($urandom % 100) < valid_pct;
    wk0_data = randomize ? {$urandom, $urandom, $urandom, $urandom, $urandom} : '0;
    pt0_data = randomize ? {$urandom, $urandom, $urandom, $urandom, $urandom} : '0;
    wk0_slot = randomize ? 5'($urandom) : '0;
    wk1_valid = randomize && ($urandom % 100) < valid_pct;
    pt1_valid = randomize && ($urandom % 100) < valid_pct;
    wk1_data = randomize ? {$urandom, $urandom, $urandom, $urandom, $urandom} : '0;
    pt1_data = randomize ? {$urandom, $urandom, $urandom, $urandom, $urandom} : '0;
    wk1_slot = randomize ? 5'($urandom) : '0;
    wk2_valid = randomize && ($urandom % 100) < valid_pct;
    pt2_valid = randomize && ($urandom % 100) < valid_pct;
    wk2_data = randomize ? {$urandom, $urandom, $urandom, $urandom, $urandom} : '0;
    pt2_data = randomize ? {$urandom, $urandom, $urandom, $urandom, $urandom} : '0;
    wk2_slot = randomize ? 5'($urandom) : '0;
    wk3_valid = randomize && ($urandom % 100) < valid_pct;
    pt3_valid = randomize && ($urandom % 100) < valid_pct;
    wk3_data = randomize ? {$urandom, $urandom, $urandom, $urandom, $urandom} : '0;
    pt3_data = randomize ? {$urandom, $urandom, $urandom, $urandom, $urandom} : '0;
    wk3_slot = randomize ? 5'($urandom) : '0;
    wk4_valid = randomize && ($urandom % 100) < valid_pct;
    pt4_valid = randomize && ($urandom % 100) < valid_pct;
    wk4_data = randomize ? {$urandom, $urandom, $urandom, $urandom, $urandom} : '0;
    pt4_data = randomize ? {$urandom, $urandom, $urandom, $urandom, $urandom} : '0;
    wk4_slot = randomize ? 5'($urandom) : '0;
    wk5_valid = randomize && ($urandom % 100) < valid_pct;
    pt5_valid = randomize && ($urandom % 100) < valid_pct;
    wk5_data = randomize ? {$urandom, $urandom, $urandom, $urandom, $urandom} : '0;
    pt5_data = randomize ? {$urandom, $urandom, $urandom, $urandom, $urandom} : '0;
    wk5_slot = randomize ? 5'($urandom) : '0;
    wk6_valid = randomize && ($urandom % 100) < valid_pct;
    pt6_valid = randomize && ($urandom % 100) < valid_pct;
    wk6_data = randomize ? {$urandom, $urandom, $urandom, $urandom, $urandom} : '0;
    pt6_data = randomize ? {$urandom, $urandom, $urandom, $urandom, $urandom} : '0;
    wk6_slot = randomize ? 5'($urandom) : '0;
    wk7_valid = randomize && ($urandom % 100) < valid_pct;
    pt7_valid = randomize && ($urandom % 100) < valid_pct;
    wk7_data = randomize ? {$urandom, $urandom, $urandom, $urandom, $urandom} : '0;
    pt7_data = randomize ? {$urandom, $urandom, $urandom, $urandom, $urandom} : '0;
    wk7_slot = randomize ? 5'($urandom) : '0;
  endtask

  task automatic set_ready(input logic [7:0] ready);
    aps0_ready = ready[0]; aps1_ready = ready[1]; aps2_ready = ready[2]; aps3_ready = ready[3]; aps4_ready = ready[4]; aps5_ready = ready[5]; aps6_ready = ready[6]; aps7_ready = ready[7];
  endtask
  // AXI MASTER ON axi_phase
  // The master acts at falling core_clk edges. When axi_phase is high the next
  // rising edge is a rising edge of axi_clk, so a handshake seen then happens.
  task automatic wait_slot();
    do @(negedge core_clk); while (axi_phase !== 1'b1);
  endtask

  // Inputs change only in the falling edge just after a rising axi_clk edge.
  task automatic align();
    wait_slot();
    @(negedge core_clk);
  endtask

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp);
    bit aw_done = 0;
    bit w_done = 0;
    int guard = 0;
    align();
    axi_awvalid = 1'b1;
    axi_awaddr = addr;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strb;
    while (!(aw_done && w_done)) begin
      wait_slot();
      if (axi_awvalid && axi_awready) aw_done = 1;
      if (axi_wvalid && axi_wready) w_done = 1;
      @(negedge core_clk);
      if (aw_done) axi_awvalid = 1'b0;
      if (w_done) axi_wvalid = 1'b0;
      if (++guard > 4000) begin
        fail($sformatf("write 0x%04h never accepted", addr));
        resp = 2'bxx;
        return;
      end
    end
    axi_bready = 1'b1;
    guard = 0;
    do begin
      wait_slot();
      if (++guard > 4000) begin
        fail($sformatf("write 0x%04h never answered", addr));
        resp = 2'bxx;
        axi_bready = 1'b0;
        return;
      end
    end while (axi_bvalid !== 1'b1);
    resp = axi_bresp;
    @(negedge core_clk);
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int guard = 0;
    align();
    axi_arvalid = 1'b1;
    axi_araddr = addr;
    do begin
      wait_slot();
      if (++guard > 4000) begin
        fail($sformatf("read 0x%04h never accepted", addr));
        resp = 2'bxx;
        return;
      end
    end while (axi_arready !== 1'b1);
    @(negedge core_clk);
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    guard = 0;
    do begin
      wait_slot();
      if (++guard > 4000) begin
        fail($sformatf("read 0x%04h never answered", addr));
        resp = 2'bxx;
        axi_rready = 1'b0;
        return;
      end
    end while (axi_rvalid !== 1'b1);
    data = axi_rdata;
    resp = axi_rresp;
    @(negedge core_clk);
    axi_rready = 1'b0;
  endtask

  task automatic write_expect(input logic [15:0] addr, input logic [31:0] data, input logic [1:0] expect_resp);
    logic [1:0] resp;
    axi_write(addr, data, 4'hF, resp);
    if (resp !== expect_resp)
      fail($sformatf("write 0x%04h: resp %0d, expected %0d", addr, resp, expect_resp));
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] expect_data, input logic [1:0] expect_resp);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== expect_resp || data !== expect_data)
      fail($sformatf("read 0x%04h: 0x%08h resp %0d, expected 0x%08h resp %0d",
                     addr, data, resp, expect_data, expect_resp));
  endtask

  task automatic cycles(input int n);
    repeat (n) @(negedge core_clk);
  endtask

  // Returns once every present slice has raised cfg_ready.
  task automatic wait_ready();
    int guard = 0;
    while (probe_cfg_ready !== 8'hFF) begin
      @(negedge core_clk);
      if (++guard > 20000) begin
        fail("slices never ready");
        return;
      end
    end
  endtask

  task automatic power_on();
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    cycles(20);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    cycles(10);
    wait_ready();
    cycles(10);
  endtask

  // MONITORS
  // AXI handshakes are low while the AXI domain is in reset.
  bit axi_reset_seen = 0;
  always @(negedge core_clk)
    if (axi_phase === 1'b1) begin
      if (axi_reset_seen && dut.axi_rst_n === 1'b0 &&
          (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
        fail("AXI handshake high during the AXI reset");
      axi_reset_seen = (dut.axi_rst_n === 1'b0);
    end

  // axi_phase alternates once running, and marks every rising axi_clk edge
  // while the divider runs. During power-on axi_clk passes every pulse.
  bit   phase_running = 0;
  logic phase_last;
  logic divider_last;
  int   phase_flagged = 0;
  int   axi_rising = 0;
  always @(negedge core_clk) begin
    if (phase_running && axi_phase === phase_last)
      fail("axi_phase stopped toggling");
    phase_last = axi_phase;
    divider_last = dut.u_clk_div.run;
  end
  always @(posedge dut.axi_clk) begin
    axi_rising++;
    if (cycle > 10 && divider_last === 1'b1 && phase_last !== 1'b1)
      fail("rising axi_clk edge without axi_phase");
  end
  always @(negedge core_clk)
    if (axi_phase === 1'b1) phase_flagged++;

  // Output stability and exactly-once delivery on the APS ports.
  bit          check_aps = 0;
  logic [39:0] aps_expect [8];
  logic [7:0]  aps_held;
  logic [47:0] aps_held_data [8];
  longint      aps_taken [8];
  initial
    for (int i = 0; i < 8; i++) begin
      aps_expect[i] = '0;
      aps_taken[i] = 0;
      aps_held[i] = 1'b0;
    end
  always @(negedge core_clk)
    if (check_aps)
      for (int i = 0; i < NUM_SLICES; i++) begin
        if (aps_held[i] && (aps_valid_all[i] !== 1'b1 || aps_data_all[i] !== aps_held_data[i]))
          fail($sformatf("APS port %0d dropped or changed a message before it was taken", i));
        if (aps_valid_all[i] === 1'b1 && aps_ready_all[i] === 1'b1) begin
          if (aps_data_all[i][39:0] !== aps_expect[i])
            fail($sformatf("APS port %0d: message %0d, expected %0d", i, aps_data_all[i][39:0], aps_expect[i]));
          aps_expect[i] = aps_data_all[i][39:0] + 1;
          aps_taken[i]++;
          aps_held[i] = 1'b0;
        end else begin
          aps_held[i] = (aps_valid_all[i] === 1'b1);
          aps_held_data[i] = aps_data_all[i];
        end
      end

  // TESTS
  bit count_irq_low = 0;
  int irq_low = 0;
  always @(negedge core_clk)
    if (count_irq_low && alarm_irq === 1'b0) irq_low++;

  task automatic test_regs();
    logic [31:0] data;
    logic [1:0]  resp;
    int unsigned ms_before;
    int unsigned s_before;
    longint      last_ms;
    longint      last_s;

    read_expect(ID, 32'h41505301, OKAY);
    read_expect(SLICES, 32'(NUM_SLICES), OKAY);
    read_expect(TICK_MS, 32'd1062500, OKAY);
    read_expect(TICK_S, 32'd1000, OKAY);
    read_expect(STICKY, 32'd0, OKAY);
    read_expect(MASK, 32'd0, OKAY);
    read_expect(LIVE, 32'd0, OKAY);
    read_expect(SCRATCH, 32'd0, OKAY);
    write_expect(SCRATCH, 32'hDEADBEEF, OKAY);
    read_expect(SCRATCH, 32'hDEADBEEF, OKAY);
    write_expect(ID, 32'h12345678, OKAY);
    read_expect(ID, 32'h41505301, OKAY);

    // slice windows
    for (int i = 0; i < NUM_SLICES; i++) begin
      read_expect(slice_addr(i, 0), 32'h534C0001, OKAY);
      write_expect(slice_addr(i, 2), 32'hA0000000 + i, OKAY);
    end
    for (int i = 0; i < NUM_SLICES; i++)
      read_expect(slice_addr(i, 2), 32'hA0000000 + i, OKAY);
    read_expect(slice_addr(0, 9), 32'd0, SLVERR);

    // timebase
    write_expect(TICK_MS, 32'd10, OKAY);
    read_expect(TICK_MS, 32'd64, OKAY);
    write_expect(TICK_S, 32'd0, OKAY);
    read_expect(TICK_S, 32'd0, OKAY);
    write_expect(TICK_MS, 32'd200, OKAY);
    write_expect(TICK_S, 32'd3, OKAY);
    read_expect(TICK_S, 32'd3, OKAY);
    cycles(5);
    last_ms = -1;
    last_s = -1;
    ms_before = probe_tick_ms[0];
    s_before = probe_tick_s[0];
    repeat (2000) begin
      @(negedge core_clk);
      if (probe_slice_tick_ms[0]) begin
        if (last_ms >= 0 && cycle - last_ms != 200)
          fail($sformatf("tick_ms interval %0d, expected 200", cycle - last_ms));
        last_ms = cycle;
      end
      if (probe_slice_tick_s[0]) begin
        if (!probe_slice_tick_ms[0])
          fail("tick_s without tick_ms");
        if (last_s >= 0 && cycle - last_s != 600)
          fail($sformatf("tick_s interval %0d, expected 600", cycle - last_s));
        last_s = cycle;
      end
    end
    if (probe_tick_ms[0] - ms_before != 10 || probe_tick_s[0] - s_before < 3)
      fail($sformatf("ticks counted %0d ms %0d s", probe_tick_ms[0] - ms_before, probe_tick_s[0] - s_before));
    if (probe_tick_ms[NUM_SLICES-1] != probe_tick_ms[0])
      fail("slices see different tick counts");

    // alarms through slice 1
    write_expect(slice_addr(1, 3), 32'h5, OKAY);
    cycles(10);
    if (alarm_status !== 32'h50 || alarm_irq !== 1'b1)
      fail($sformatf("alarm_status 0x%08h irq %0b after slice alarm", alarm_status, alarm_irq));
    read_expect(LIVE, 32'h50, OKAY);
    read_expect(STICKY, 32'h50, OKAY);
    write_expect(MASK, 32'h50, OKAY);
    cycles(3);
    if (alarm_irq !== 1'b0) fail("alarm_irq not masked");
    write_expect(MASK, 32'h40, OKAY);
    cycles(3);
    if (alarm_irq !== 1'b1) fail("alarm_irq lost with a partial mask");
    write_expect(STICKY, 32'h10, OKAY);
    read_expect(STICKY, 32'h50, OKAY);
    write_expect(slice_addr(1, 3), 32'h1, OKAY);
    cycles(10);
    read_expect(LIVE, 32'h10, OKAY);
    write_expect(STICKY, 32'h40, OKAY);
    read_expect(STICKY, 32'h10, OKAY);
    // a write of 1 while the alarm is high clears the bit for one cycle only
    write_expect(MASK, 32'h0, OKAY);
    irq_low = 0;
    count_irq_low = 1;
    write_expect(STICKY, 32'h10, OKAY);
    cycles(4);
    count_irq_low = 0;
    if (irq_low != 1) fail($sformatf("alarm_irq low for %0d cycles after clearing a live alarm", irq_low));
    read_expect(STICKY, 32'h10, OKAY);
    write_expect(slice_addr(1, 3), 32'h0, OKAY);
    write_expect(STICKY, 32'hFFFFFFFF, OKAY);
    read_expect(STICKY, 32'h0, OKAY);
    cycles(3);
    if (alarm_irq !== 1'b0 || alarm_status !== 32'd0) fail("alarms not clear");
  endtask

  task automatic test_same_cycle();
    logic [31:0] data;
    logic [1:0]  wresp;
    logic [1:0]  rresp;
    for (int k = 0; k < 4; k++) begin
      logic [15:0] addr;
      logic [31:0] value;
      addr = (k % 2 == 0) ? SCRATCH : slice_addr(k % NUM_SLICES, 2);
      value = 32'h1111_0000 + k;
      cycles(k);
      fork
        axi_write(addr, value, 4'hF, wresp);
        axi_read(addr, data, rresp);
      join
      if (wresp !== OKAY || rresp !== OKAY || data !== value)
        fail($sformatf("same-cycle write and read of 0x%04h: read 0x%08h resp %0d/%0d", addr, data, wresp, rresp));
    end
  endtask

  task automatic test_slverr();
    logic [1:0] resp;
    write_expect(SCRATCH, 32'h00C0FFEE, OKAY);
    for (int w = NUM_SLICES + 1; w < 16; w++) begin
      read_expect(16'(w * 4096), 32'd0, SLVERR);
      write_expect(16'(w * 4096 + 8), 32'd1, SLVERR);
    end
    read_expect(16'h0020, 32'd0, SLVERR);
    read_expect(16'h0FFC, 32'd0, SLVERR);
    write_expect(16'h0020, 32'd1, SLVERR);
    for (int s = 0; s < 15; s++) begin
      axi_write(SCRATCH, 32'hBAD00000 + s, 4'(s), resp);
      if (resp !== SLVERR) fail($sformatf("partial strobe 0x%h answered %0d", s, resp));
    end
    read_expect(SCRATCH, 32'h00C0FFEE, OKAY);
    write_expect(slice_addr(0, 2), 32'h77, OKAY);
    axi_write(slice_addr(0, 2), 32'h88, 4'h7, resp);
    if (resp !== SLVERR) fail("partial strobe to a slice not refused");
    read_expect(slice_addr(0, 2), 32'h77, OKAY);
  endtask

  // Core reset alone, in the middle of a slice access.
  task automatic test_core_reset();
    logic [31:0] data;
    logic [1:0]  resp;
    int          ok_after;
    int          sel_seen;
    int          alarm_seen;
    int          rising_before;

    write_expect(SCRATCH, 32'h5555AAAA, OKAY);
    write_expect(slice_addr(2 % NUM_SLICES, 2), 32'h1234, OKAY);
    write_expect(slice_addr(1, 3), 32'h3, OKAY);
    knob_ack_delay[0] = 40;
    check_ports = 1;
    driving = 1;
    fork
      begin
        while (dut.u_bridge_core.state !== 2'd2) @(negedge core_clk);
        cycles(5);
        rst_core_n = 1'b0;
      end
      while (driving) begin
        @(negedge core_clk);
        drive_copies(1, 60);
      end
    join_none
    axi_read(slice_addr(0, 0), data, resp);
    if (resp !== SLVERR || data !== 32'd0)
      fail($sformatf("slice read cut by a core reset: 0x%08h resp %0d", data, resp));
    if (rst_core_n !== 1'b0)
      fail("core reset did not come during the access");
    phase_running = 1;
    rising_before = axi_rising;
    // AXI stays live, copies are discarded, outputs are low
    cycles(10);
    for (int k = 0; k < 4; k++) begin
      read_expect(ID, 32'd0, SLVERR);
      write_expect(SCRATCH, 32'h1, SLVERR);
    end
    sel_seen = 0;
    alarm_seen = 0;
    repeat (20) begin
      @(negedge core_clk);
      if (sel_valid_all !== 8'd0 || aps_valid_all !== 8'd0) sel_seen++;
      if (alarm_irq !== 1'b0 || alarm_status !== 32'd0) alarm_seen++;
    end
    if (sel_seen != 0 || alarm_seen != 0) fail("core outputs active during the core reset");
    if (axi_rising - rising_before < 30) fail("axi_clk stopped during the core reset");
    knob_ack_delay[0] = 3;
    // access in the first cycle after the reset ends
    rst_core_n = 1'b1;
    while (dut.core_rst_n !== 1'b1) @(negedge core_clk);
    axi_read(SCRATCH, data, resp);
    if (resp !== SLVERR || data !== 32'd0)
      fail($sformatf("read right after the core reset: 0x%08h resp %0d", data, resp));
    ok_after = 0;
    repeat (200) begin
      axi_read(SCRATCH, data, resp);
      if (resp === OKAY) begin
        if (probe_cfg_ready !== 8'hFF) fail("OKAY before every slice is ready");
        if (data !== 32'd0) fail("SCRATCH not reset by the core reset");
        ok_after = 1;
        break;
      end
    end
    if (!ok_after) fail("no OKAY after the core reset");
    read_expect(slice_addr(2 % NUM_SLICES, 2), 32'd0, OKAY);
    read_expect(slice_addr(0, 0), 32'h534C0001, OKAY);
    read_expect(TICK_MS, 32'd1062500, OKAY);
    driving = 0;
    cycles(2);
    drive_copies(0, 0);
    cycles(5);
    check_ports = 0;
    phase_running = 0;
    if (probe_protocol_error !== 8'd0) fail("a slice saw a request while sweeping or busy");
  endtask

  // AXI reset alone, in the middle of a slow slice access. The request tag
  // survives, so the late completion does not answer the next read.
  task automatic test_axi_reset();
    logic [31:0] data;
    logic [1:0]  resp;
    logic [3:0]  tag_before;
    int          ms_before;
    int          sel_count;
    int          slot_count;
    int          reset_end_slot;
    int          accept_slot;

    // The first request since power-on has tag 1 and the slow one tag 2, so a
    // tag cleared by the AXI reset would match the slow one's predecessor.
    read_expect(slice_addr(0, 1), 32'h5A000000, OKAY);
    knob_ack_delay[0] = 900;
    cycles(2);
    align();
    axi_arvalid = 1'b1;
    axi_araddr = slice_addr(0, 0);
    do wait_slot(); while (axi_arready !== 1'b1);
    @(negedge core_clk);
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    while (dut.u_bridge_core.state !== 2'd2) @(negedge core_clk);
    cycles(4);
    tag_before = dut.u_bridge_axi.req_tag;
    rst_axi_n = 1'b0;
    cycles(2);
    axi_rready = 1'b0;
    phase_running = 1;
    ms_before = dut.u_timebase.ms_left;
    sel_count = 0;
    repeat (400) begin
      @(negedge core_clk);
      drive_copies(1, 50);
      if (sel_valid_all[0] === 1'b1) sel_count++;
    end
    drive_copies(0, 0);
    if (sel_count < 50) fail("slice 0 stopped forwarding during the AXI reset");
    if (ms_before - dut.u_timebase.ms_left < 390) fail("timebase stopped during the AXI reset");
    if (dut.u_bridge_axi.req_tag !== tag_before) fail("request tag cleared by the AXI reset");
    if (dut.u_bridge_core.state !== 2'd2) fail("slow access no longer in the core half");
    // new read issued with the reset still held, taken in the first cycle after it
    knob_ack_delay[0] = 3;
    fork
      begin
        axi_read(SCRATCH, data, resp);
        if (resp !== OKAY || data !== 32'd0)
          fail($sformatf("first read after the AXI reset: 0x%08h resp %0d", data, resp));
      end
      begin
        cycles(6);
        rst_axi_n = 1'b1;
      end
      begin
        slot_count = 0;
        reset_end_slot = -1;
        accept_slot = -1;
        while (accept_slot < 0) begin
          wait_slot();
          slot_count++;
          if (reset_end_slot < 0 && dut.axi_rst_n === 1'b1) reset_end_slot = slot_count;
          if (axi_arvalid && axi_arready) accept_slot = slot_count;
        end
        if (accept_slot != reset_end_slot + 1)
          fail($sformatf("read accepted %0d axi cycles after the reset ended", accept_slot - reset_end_slot));
      end
    join
    read_expect(slice_addr(0, 1), 32'h5A000000, OKAY);
    phase_running = 0;
  endtask

  // Every access is refused while any slice is still sweeping.
  task automatic test_sweep();
    logic [31:0] data;
    logic [1:0]  resp;
    int          refused;
    knob_sweep[NUM_SLICES - 1] = 1500;
    rst_core_n = 1'b0;
    cycles(10);
    rst_core_n = 1'b1;
    cycles(150);
    if (probe_cfg_ready[0] !== 1'b1 || probe_cfg_ready[NUM_SLICES-1] !== 1'b0)
      fail("stand-in sweep lengths not as set");
    refused = 0;
    while (probe_cfg_ready[NUM_SLICES-1] !== 1'b1) begin
      bit ready_before;
      ready_before = probe_cfg_ready[NUM_SLICES-1];
      axi_read(slice_addr(0, 0), data, resp);
      if (!ready_before && probe_cfg_ready[NUM_SLICES-1] !== 1'b1) begin
        if (resp !== SLVERR || data !== 32'd0)
          fail($sformatf("slice read during a sweep: 0x%08h resp %0d", data, resp));
        refused++;
      end
      ready_before = probe_cfg_ready[NUM_SLICES-1];
      axi_write(SCRATCH, 32'h9, 4'hF, resp);
      if (!ready_before && probe_cfg_ready[NUM_SLICES-1] !== 1'b1 && resp !== SLVERR)
        fail("top write during a sweep not refused");
    end
    cycles(4);
    if (refused < 10) fail("too few accesses during the sweep");
    read_expect(slice_addr(0, 0), 32'h534C0001, OKAY);
    read_expect(slice_addr(NUM_SLICES - 1, 0), 32'h534C0001, OKAY);
    write_expect(SCRATCH, 32'hABC, OKAY);
    read_expect(SCRATCH, 32'hABC, OKAY);
    if (probe_protocol_error !== 8'd0) fail("a slice saw a request while sweeping or busy");
    knob_sweep[NUM_SLICES - 1] = 64;
  endtask

  // axi_phase keeps toggling through each reset alone, and is held only at power-on.
  task automatic test_phase();
    int rising;
    phase_running = 1;
    rst_core_n = 1'b0;
    cycles(300);
    rst_core_n = 1'b1;
    cycles(300);
    rst_axi_n = 1'b0;
    cycles(300);
    rst_axi_n = 1'b1;
    cycles(100);
    // short pulses, each clear of the other by more than the synchronizer delay
    rst_axi_n = 1'b0;
    cycles(7);
    rst_axi_n = 1'b1;
    cycles(6);
    rst_core_n = 1'b0;
    cycles(1);
    rst_core_n = 1'b1;
    cycles(6);
    rst_axi_n = 1'b0;
    cycles(1);
    rst_axi_n = 1'b1;
    cycles(100);
    wait_ready();
    read_expect(ID, 32'h41505301, OKAY);
    phase_running = 0;
    // power-on holds the divider and axi_phase, while axi_clk passes every
    // pulse and resets the AXI side, and the first divided edge is flagged
    rising = axi_rising;
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    cycles(40);
    if (axi_phase !== 1'b0) fail("axi_phase not held at power-on");
    if (axi_rising - rising < 30) fail("axi_clk not passing every pulse at power-on");
    if (dut.axi_rst_n !== 1'b0 || {axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid} !== 5'b0)
      fail("AXI side not reset at power-on");
    rst_axi_n = 1'b1;
    while (axi_phase !== 1'b1) @(negedge core_clk);
    phase_running = 1;
    cycles(100);
    rst_core_n = 1'b1;
    cycles(100);
    wait_ready();
    read_expect(ID, 32'h41505301, OKAY);
    phase_running = 0;
  endtask

  // APS skid buffers under random and long-held ready.
  task automatic test_aps();
    for (int i = 0; i < NUM_SLICES; i++) begin
      knob_aps_rate[i] = 30 + 10 * i;
      knob_aps_enable[i] = 1;
    end
    check_aps = 1;
    repeat (20000) begin
      @(negedge core_clk);
      set_ready(8'($urandom));
    end
    set_ready(8'h00);
    cycles(3000);
    for (int k = 0; k < 3000; k++) begin
      @(negedge core_clk);
      set_ready((k % 3 == 0) ? 8'hFF : 8'h00);
    end
    for (int k = 0; k < 3000; k++) begin
      @(negedge core_clk);
      set_ready((k % 2 == 0) ? 8'h55 : 8'hAA);
    end
    for (int i = 0; i < NUM_SLICES; i++)
      knob_aps_enable[i] = 0;
    set_ready(8'hFF);
    cycles(50);
    for (int i = 0; i < NUM_SLICES; i++) begin
      if (aps_taken[i] < 100) fail($sformatf("APS port %0d carried only %0d messages", i, aps_taken[i]));
      if (40'(aps_taken[i]) !== probe_aps_count[i])
        fail($sformatf("APS port %0d: %0d taken, %0d sent by the slice", i, aps_taken[i], probe_aps_count[i]));
      $display("APS port %0d: %0d messages", i, aps_taken[i]);
    end
    check_aps = 0;
  endtask

  // Copy and selected ports, one register each way.
  task automatic test_ports();
    check_ports = 1;
    repeat (3000) begin
      @(negedge core_clk);
      drive_copies(1, 75);
    end
    drive_copies(0, 0);
    cycles(5);
    check_ports = 0;
    for (int i = 0; i < 8; i++) begin
      scan_in = 10'(1 << i);
      scan_en = 1'b1;
      #1;
      if (dut.scan_chain[NUM_SLICES] !== 8'(1 << i)) fail("scan chain not through every slice");
      if (scan_out !== 10'd0) fail("scan_out not tied low");
    end
    scan_en = 1'b0;
  endtask

  // RUN
  initial begin
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "regs";
    power_on();
    case (test)
      "regs":       test_regs();
      "same_cycle": test_same_cycle();
      "slverr":     test_slverr();
      "core_reset": test_core_reset();
      "axi_reset":  test_axi_reset();
      "sweep":      test_sweep();
      "phase":      test_phase();
      "aps":        test_aps();
      "ports":      test_ports();
      default:      fail({"unknown test ", test});
    endcase
    cycles(20);
    if (probe_protocol_error !== 8'd0) fail("a slice saw a request while sweeping or busy");
    if (errors == 0)
      $display("PASS %s (NUM_SLICES %0d, %0d cycles)", test, NUM_SLICES, cycle);
    else
      $display("FAIL %s (NUM_SLICES %0d): %0d errors", test, NUM_SLICES, errors);
    $finish;
  end

  initial begin
    #2000000000;
    $display("FAIL timeout");
    $finish;
  end

endmodule
