`timescale 1ns / 1ps

module tile_router_xcheck_tb;

  localparam int DIES = 4;
  localparam int COMMANDS = 512;
  localparam int PACKETS = 60;
  localparam int RESET_CYCLES = 6;
  localparam int RUN_CYCLES = 600;
  localparam int SEND_CYCLES = 2000;

  logic clk;
  logic rst_n;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic setup_valid;
  logic setup_ready;
  logic [255:0] setup_data;
  logic [DIES-1:0] die_valid;
  logic [DIES-1:0] die_ready;
  logic [127:0] die_data [DIES];

  tile_router dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .setup_valid(setup_valid),
    .setup_ready(setup_ready),
    .setup_data(setup_data),
    .die0_valid(die_valid[0]),
    .die0_ready(die_ready[0]),
    .die0_data(die_data[0]),
    .die1_valid(die_valid[1]),
    .die1_ready(die_ready[1]),
    .die1_data(die_data[1]),
    .die2_valid(die_valid[2]),
    .die2_ready(die_ready[2]),
    .die2_data(die_data[2]),
    .die3_valid(die_valid[3]),
    .die3_ready(die_ready[3]),
    .die3_data(die_data[3])
  );

  logic [383:0] commands [COMMANDS];
  int cycle;
  int reset_edge;
  int unknown_cycles;
  int sent;
  int pc;
  logic setup_ready_sampled;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // WATCHDOG
  initial begin
    #10us;
    $display("XCHECK FAIL watchdog");
    $error("run too long");
    $finish;
  end

  // STIMULUS
  initial begin
    int handle;
    handle = $fopen("tests/cases/workload.cmd.hex", "r");
    if (handle == 0) begin
      $display("XCHECK FAIL no case file");
      $error("missing case file");
      $finish;
    end
    $fclose(handle);
    $readmemh("tests/cases/workload.cmd.hex", commands);

    // The test controller holds scan_en low through a functional reset, from before its first
    // edge. Every other input but clk and rst_n stays unknown until that edge.
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
    setup_valid = 1'bx;
    setup_data = 'x;
    die_ready = 'x;
    @(posedge clk);
    #0.25;
    setup_valid = 1'b0;
    die_ready = '0;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.25;
    rst_n = 1'b1;

    sent = 0;
    pc = 0;
    for (int i = 0; i < SEND_CYCLES && sent < PACKETS; i++) begin
      @(posedge clk);
      #0.25;
      die_ready = 4'($urandom);
      if (setup_valid === 1'b1 && setup_ready_sampled) begin
        sent++;
        setup_valid = 1'b0;
        setup_data = 'x;
      end
      if (setup_valid !== 1'b1) begin
        while (pc < COMMANDS && commands[pc][383:376] != 8'h01)
          pc++;
        if (pc < COMMANDS && $urandom_range(3) != 0) begin
          setup_valid = 1'b1;
          setup_data = commands[pc][255:0];
          pc++;
        end
      end
    end
    setup_valid = 1'b0;
    setup_data = 'x;
    repeat (RUN_CYCLES) begin
      @(posedge clk);
      #0.25;
      die_ready = 4'($urandom);
    end

    if (unknown_cycles == 0 && sent == PACKETS) begin
      $display("XCHECK PASS %0d packets, %0d cycles checked", sent, cycle - reset_edge - 1);
    end else begin
      $display("XCHECK FAIL %0d cycles with an unknown control output, %0d packets sent", unknown_cycles, sent);
      $error("control output unknown after reset");
    end
    $finish;
  end

  // CHECK
  initial begin
    cycle = 0;
    reset_edge = -1;
    unknown_cycles = 0;
  end

  always @(posedge clk) begin
    cycle++;
    setup_ready_sampled = setup_ready === 1'b1;
    if (reset_edge < 0 && rst_n === 1'b0)
      reset_edge = cycle;
    if (reset_edge >= 0 && cycle >= reset_edge + 2) begin
      if ($isunknown(setup_ready) || $isunknown(die_valid) || $isunknown(scan_out)) begin
        unknown_cycles++;
        if (unknown_cycles <= 5)
          $display("cycle %0d: setup_ready %b die_valid %b scan_out %h", cycle, setup_ready, die_valid, scan_out);
      end
    end
  end

endmodule
