// Four-state check of the control outputs after reset

`timescale 1ns/1ps

module xcheck_tb;
  import tpe_pkg::*;

  // Clocks at their functional periods
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #0.625 clk = ~clk;
  always #5 pclk = ~pclk;

  // Ports
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = 8'h00;
  logic [7:0]   scan_out;
  logic         lookup_req_valid = 1'b0;
  logic         lookup_req_ready;
  logic [95:0]  lookup_req_data = '0;
  logic         lookup_rsp_valid;
  logic         lookup_rsp_ready = 1'b0;
  logic [71:0]  lookup_rsp_data;
  logic         prefetch_req_valid;
  logic         prefetch_req_ready = 1'b0;
  logic [95:0]  prefetch_req_data;
  logic         completion_valid = 1'b0;
  logic         completion_ready;
  logic [127:0] completion_data = '0;
  logic         inval_req_valid = 1'b0;
  logic         inval_req_ready;
  logic [95:0]  inval_req_data = '0;
  logic         inval_cpl_valid;
  logic         inval_cpl_ready = 1'b0;
  logic [15:0]  inval_cpl_data;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  tpe dut (
    .clk               (clk),
    .pclk              (pclk),
    .rst_n             (rst_n),
    .presetn           (presetn),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .lookup_req_valid  (lookup_req_valid),
    .lookup_req_ready  (lookup_req_ready),
    .lookup_req_data   (lookup_req_data),
    .lookup_rsp_valid  (lookup_rsp_valid),
    .lookup_rsp_ready  (lookup_rsp_ready),
    .lookup_rsp_data   (lookup_rsp_data),
    .prefetch_req_valid(prefetch_req_valid),
    .prefetch_req_ready(prefetch_req_ready),
    .prefetch_req_data (prefetch_req_data),
    .completion_valid  (completion_valid),
    .completion_ready  (completion_ready),
    .completion_data   (completion_data),
    .inval_req_valid   (inval_req_valid),
    .inval_req_ready   (inval_req_ready),
    .inval_req_data    (inval_req_data),
    .inval_cpl_valid   (inval_cpl_valid),
    .inval_cpl_ready   (inval_cpl_ready),
    .inval_cpl_data    (inval_cpl_data),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr)
  );

  // Control outputs of each domain
  logic [5:0] core_controls;
  logic [1:0] apb_controls;

  assign core_controls = {lookup_req_ready, lookup_rsp_valid, prefetch_req_valid, completion_ready,
                          inval_req_ready, inval_cpl_valid};
  assign apb_controls = {apb_pready, apb_pslverr};

  // Arm each domain's check at the first rising edge of its clock that sees
  // its reset asserted, so its synchronous logic has been reset once
  logic core_armed = 1'b0;
  logic apb_armed = 1'b0;
  int   core_checked = 0;
  int   apb_checked = 0;
  int   unknowns = 0;
  int   unknown_at_start = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      core_armed <= 1'b1;
    end
  end

  always @(posedge pclk) begin
    if (presetn === 1'b0) begin
      apb_armed <= 1'b1;
    end
  end

  // Check in the middle of every cycle once armed
  always @(negedge clk) begin
    if (core_armed) begin
      core_checked++;
      if ($isunknown(core_controls)) begin
        unknowns++;
        if (unknowns <= 20) begin
          $display("xcheck: X at %t: lookup_req_ready=%b lookup_rsp_valid=%b prefetch_req_valid=%b completion_ready=%b inval_req_ready=%b inval_cpl_valid=%b",
                   $realtime, lookup_req_ready, lookup_rsp_valid, prefetch_req_valid, completion_ready,
                   inval_req_ready, inval_cpl_valid);
        end
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_armed) begin
      apb_checked++;
      if ($isunknown(apb_controls)) begin
        unknowns++;
        if (unknowns <= 20) begin
          $display("xcheck: X at %t: apb_pready=%b apb_pslverr=%b", $realtime, apb_pready, apb_pslverr);
        end
      end
    end
  end

  // Traffic switches
  logic core_traffic = 1'b0;
  logic apb_traffic = 1'b0;
  int   lookups = 0;
  int   responses = 0;
  int   prefetches = 0;
  int   completions = 0;
  int   invalidations = 0;
  int   apb_transfers = 0;

  // Lookup requests of one sequential stream, half of them to random regions
  // so that all 32 stream entries fill and the least recently used is replaced
  logic [44:0] stream_page = 45'h1000;

  always @(posedge clk) begin
    if (!rst_n) begin
      lookup_req_valid <= 1'b0;
    end else if (lookup_req_valid && lookup_req_ready) begin
      lookups++;
      lookup_req_valid <= 1'b0;
    end else if (!lookup_req_valid && core_traffic && $urandom_range(3) == 0) begin
      lookup_req_valid <= 1'b1;
      lookup_req_data <= '0;
      lookup_req_data[LREQ_TAG_LSB +: 8] <= lookups[7:0];
      lookup_req_data[LREQ_PASID_LSB +: 20] <= 20'h00042;
      lookup_req_data[LREQ_PASID_VALID] <= 1'b1;
      if ($urandom_range(1) == 0) begin
        lookup_req_data[LREQ_PAGE_LSB +: 45] <= {13'h0, $urandom()};
      end else begin
        lookup_req_data[LREQ_PAGE_LSB +: 45] <= stream_page;
        stream_page <= stream_page + 45'd1;
      end
    end
  end

  // Response port, ready three cycles in four
  always @(posedge clk) begin
    lookup_rsp_ready <= rst_n && $urandom_range(3) != 0;
    if (rst_n && lookup_rsp_valid && lookup_rsp_ready) begin
      responses++;
    end
  end

  // Prefetch requests answered by one successful 4 KB beat after 20 cycles
  logic [4:0] pending_index [0:63];
  int         pending_due [0:63];
  int         pending_head = 0;
  int         pending_tail = 0;
  int         cycle = 0;

  always @(posedge clk) begin
    cycle++;
    prefetch_req_ready <= rst_n && $urandom_range(1) == 0;
    if (!rst_n) begin
      pending_head <= 0;
      pending_tail <= 0;
      completion_valid <= 1'b0;
    end else begin
      if (prefetch_req_valid && prefetch_req_ready) begin
        prefetches++;
        pending_index[pending_tail % 64] <= prefetch_req_data[PREQ_INDEX_LSB +: 5];
        pending_due[pending_tail % 64] <= cycle + 20;
        pending_tail <= pending_tail + 1;
      end
      if (completion_valid && completion_ready) begin
        completions++;
        completion_valid <= 1'b0;
      end else if (!completion_valid && pending_head != pending_tail && pending_due[pending_head % 64] <= cycle) begin
        completion_valid <= 1'b1;
        completion_data <= '0;
        completion_data[CPL_INDEX_LSB +: 5] <= pending_index[pending_head % 64];
        completion_data[CPL_LAST] <= 1'b1;
        completion_data[CPL_ENTRY_LSB + ATS_R] <= 1'b1;
        completion_data[CPL_ENTRY_LSB + ATS_W] <= 1'b1;
        completion_data[CPL_ENTRY_LSB + ATS_ADDR_LSB +: 32] <= $urandom();
        pending_head <= pending_head + 1;
      end
    end
  end

  // One invalidation of the stream's pages when asked
  logic inval_start = 1'b0;

  always @(posedge clk) begin
    inval_cpl_ready <= rst_n;
    if (!rst_n) begin
      inval_req_valid <= 1'b0;
    end else if (inval_req_valid && inval_req_ready) begin
      inval_req_valid <= 1'b0;
      inval_start <= 1'b0;
    end else if (inval_start && !inval_req_valid) begin
      inval_req_valid <= 1'b1;
      inval_req_data <= '0;
      inval_req_data[IREQ_ITAG_LSB +: 5] <= 5'd3;
      inval_req_data[IREQ_PASID_LSB +: 20] <= 20'h00042;
      inval_req_data[IREQ_PASID_VALID] <= 1'b1;
      inval_req_data[IREQ_PAGE_LSB +: 45] <= 45'h1000;
      inval_req_data[IREQ_SIZE_LSB +: 6] <= 6'd4;
    end
    if (rst_n && inval_cpl_valid && inval_cpl_ready) begin
      invalidations++;
    end
  end

  // APB transfer, with a bound on the wait for pready
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && waited < 20) begin
      waited++;
      @(posedge pclk);
    end
    if (apb_pready === 1'b1) begin
      apb_transfers++;
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // Control, status, snapshot, counters, and two transfers that take an error
  initial begin
    forever begin
      @(posedge pclk);
      if (apb_traffic && presetn) begin
        apb_transfer(1'b1, REG_CTRL, 32'h0000_0027);
        apb_transfer(1'b0, REG_STATUS, 32'h0);
        apb_transfer(1'b1, REG_SNAPSHOT, 32'h1);
        apb_transfer(1'b0, REG_LOOKUPS, 32'h0);
        apb_transfer(1'b0, REG_PREFETCHES, 32'h0);
        apb_transfer(1'b0, 12'h100, 32'h0);
        apb_transfer(1'b1, REG_STATUS, 32'hFFFF_FFFF);
      end
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Sequence
  initial begin
    $timeformat(-9, 3, " ns", 0);
    $display("xcheck: start, both resets released and state unknown");
    core_cycles(4);

    // Count the control outputs that start unknown
    @(negedge clk);
    for (int i = 0; i < 6; i++) begin
      unknown_at_start += $isunknown(core_controls[i]);
    end
    for (int i = 0; i < 2; i++) begin
      unknown_at_start += $isunknown(apb_controls[i]);
    end
    $display("xcheck: %0d of 8 control outputs unknown before reset", unknown_at_start);

    // Assert both resets, the core first
    rst_n = 1'b0;
    $display("xcheck: rst_n asserted at %t", $realtime);
    core_cycles(10);
    @(negedge pclk);
    presetn = 1'b0;
    $display("xcheck: presetn asserted at %t", $realtime);
    repeat (8) @(posedge pclk);

    // Release them, the APB side first
    @(negedge pclk);
    presetn = 1'b1;
    $display("xcheck: presetn released at %t", $realtime);
    repeat (2) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("xcheck: rst_n released at %t", $realtime);

    $display("xcheck: idle for 160 cycles");
    core_cycles(160);

    $display("xcheck: light traffic for 400 cycles");
    core_traffic = 1'b1;
    apb_traffic = 1'b1;
    core_cycles(50);
    inval_start = 1'b1;
    core_cycles(350);

    $display("xcheck: rst_n alone in mid-traffic");
    @(negedge clk);
    rst_n = 1'b0;
    core_cycles(20);
    @(negedge clk);
    rst_n = 1'b1;
    core_cycles(120);

    $display("xcheck: presetn alone in mid-traffic");
    @(negedge pclk);
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    core_cycles(200);

    $display("xcheck: idle for 80 cycles");
    core_traffic = 1'b0;
    apb_traffic = 1'b0;
    core_cycles(80);

    $display("xcheck: %0d core cycles and %0d APB cycles checked", core_checked, apb_checked);
    $display("xcheck: %0d lookups, %0d responses, %0d prefetches, %0d completions, %0d invalidations, %0d APB transfers",
             lookups, responses, prefetches, completions, invalidations, apb_transfers);
    if (unknown_at_start == 0) begin
      $display("xcheck: every control output was known before reset, so the run cannot show what reset clears");
      $display("XCHECK FAIL");
    end else if (unknowns > 0) begin
      $display("xcheck: %0d cycles with an unknown control output", unknowns);
      $display("XCHECK FAIL");
    end else if (lookups == 0 || responses == 0 || apb_transfers == 0 || invalidations == 0) begin
      $display("xcheck: the traffic did not reach every port");
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #100000;
    $display("xcheck: watchdog expired");
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
