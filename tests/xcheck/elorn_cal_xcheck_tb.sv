// Four-state check of the elorn_cal control outputs after reset and after shift mode
`timescale 1ns/1ps

module elorn_cal_xcheck_tb;

  localparam int WINDOW = 400;
  localparam int INIT_LIMIT = 4000;
  localparam int HALF_START_LIMIT = 6;
  localparam int REPORT_LIMIT = 20;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h01C;
  localparam logic [11:0] WIN_ADDR = 12'h030;
  localparam logic [11:0] WIN_WDATA_LO = 12'h034;
  localparam logic [11:0] WIN_WDATA_HI = 12'h038;
  localparam logic [11:0] WIN_CMD = 12'h03C;
  localparam logic [11:0] WIN_RDATA_LO = 12'h040;
  localparam logic [11:0] WIN_RDATA_HI = 12'h044;
  localparam logic [63:0] WINDOW_WORD = 64'h1234_5678_9ABC_DEF0;
  localparam logic [11:0] LAST_ADDRESS = 12'h048;

  // clocks
  logic clk_smp = 1'b0;
  logic pclk = 1'b0;
  logic tclk = 1'b0;
  bit smp_running = 1'b1;
  bit tclk_running = 1'b0;

  initial begin
    forever begin
      #0.5;
      clk_smp = smp_running ? !clk_smp : 1'b0;
    end
  end

  initial begin
    #0.3;
    forever #5 pclk = !pclk;
  end

  initial begin
    forever begin
      #5;
      tclk = tclk_running ? !tclk : 1'b0;
    end
  end

  // ports, idle from time 0
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic [95:0]  tap_sample = '0;
  logic [95:0]  tap_residual = '0;
  wire          clk_half_out;
  wire          coef_valid;
  wire  [5:0]   coef_addr;
  wire  [63:0]  coef_data;
  logic [11:0]  paddr = '0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [31:0]  pwdata = '0;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [17:0]  scan_in = '0;
  wire  [17:0]  scan_out;

  elorn_cal dut (
    .clk_smp(clk_smp),
    .rst_n(rst_n),
    .tap_sample(tap_sample),
    .tap_residual(tap_residual),
    .clk_half_out(clk_half_out),
    .coef_valid(coef_valid),
    .coef_addr(coef_addr),
    .coef_data(coef_data),
    .pclk(pclk),
    .presetn(presetn),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .tclk(tclk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // check state
  bit     checking = 1'b0;
  string  phase_name = "reset";
  int     cycle = 0;
  int     checked_cycles = 0;
  int     errors = 0;
  bit     half_started = 1'b0;
  logic   half_last = 1'bx;
  int     burst_words = 0;
  bit     apb_stop = 1'b0;
  logic [31:0] id_value = 'x;

  function automatic int unknown_bits(input logic [63:0] value, input int width);
    int count = 0;
    for (int i = 0; i < width; i++) begin
      if (value[i] === 1'bx || value[i] === 1'bz) count++;
    end
    return count;
  endfunction

  function automatic string bit_text(input logic [63:0] value, input int width);
    string text = "";
    for (int i = width - 1; i >= 0; i--) begin
      if (value[i] === 1'b0) text = {text, "0"};
      else if (value[i] === 1'b1) text = {text, "1"};
      else if (value[i] === 1'bz) text = {text, "z"};
      else text = {text, "x"};
    end
    return text;
  endfunction

  task automatic check(input string name, input logic [63:0] value, input int width, input string edge_name);
    if (unknown_bits(value, width) != 0) begin
      errors++;
      if (errors <= REPORT_LIMIT) begin
        $display("XCHECK FAIL %s unknown after %s, clk_smp cycle %0d (%s edge, %0t ps): %s",
                 name, phase_name, cycle, edge_name, $time, bit_text(value, width));
      end
    end
  endtask

  // clk_smp edges
  // Values are sampled before the edge's own updates, so every flop output
  // is seen as it stood through the cycle that ends here.
  always @(posedge clk_smp) begin
    if (checking) begin
      cycle++;
      checked_cycles++;

      // scan_out is left out, since outside shift mode it shows the last
      // register of a chain, and datapath registers have no reset
      check("pready", pready, 1, "clk_smp");
      check("pslverr", pslverr, 1, "clk_smp");
      check("coef_valid", coef_valid, 1, "clk_smp");
      if (coef_valid === 1'b1) begin
        check("coef_addr", coef_addr, 6, "clk_smp");
        check("coef_data", coef_data, 64, "clk_smp");
      end

      // clk_half_out is checked from its first rising edge on
      if (half_started) begin
        check("clk_half_out", clk_half_out, 1, "clk_smp");
      end else if (half_last === 1'b0 && clk_half_out === 1'b1) begin
        half_started = 1'b1;
      end else if (cycle > HALF_START_LIMIT) begin
        errors++;
        $display("XCHECK FAIL clk_half_out has not started %0d clk_smp cycles after %s: %s",
                 cycle, phase_name, bit_text(clk_half_out, 1));
        half_started = 1'b1;
      end
      half_last = clk_half_out;
    end
  end

  // pclk edges
  always @(posedge pclk) begin
    if (checking) begin
      check("pready", pready, 1, "pclk");
      check("pslverr", pslverr, 1, "pclk");
      if (psel === 1'b1 && penable === 1'b1 && pwrite === 1'b0 && pready === 1'b1) begin
        check("prdata", prdata, 32, "pclk");
      end
    end
  end

  // zero-set burst words
  always @(posedge clk_half_out) begin
    if (checking && coef_valid === 1'b1) burst_words++;
  end

  // APB access
  // pready is waited for at most 16 cycles, so an unknown or stuck pready
  // cannot hang the bench. The checker above reports it.
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int wait_cycles = 0;
    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1'b1;
    @(posedge pclk);
    while (pready !== 1'b1 && wait_cycles < 16) begin
      wait_cycles++;
      @(posedge pclk);
    end
    read_data = prdata;
    error = pslverr;
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'b0;
    paddr <= '0;
    pwdata <= '0;
  endtask

  // every word address up to one past the map, round and round
  task automatic register_reads();
    logic [31:0] read_data;
    logic error;
    logic [11:0] address = '0;
    while (!apb_stop) begin
      apb_access(1'b0, address, '0, read_data, error);
      if (address == ID && read_data[31:16] === 16'h0001) id_value = read_data;
      address = (address == LAST_ADDRESS) ? 12'h000 : address + 12'h004;
    end
  endtask

  // The APB side refuses accesses for a few pclk cycles after its reset, so
  // the write is repeated until it is taken.
  task automatic write_ctrl(input logic [31:0] value);
    logic [31:0] read_data;
    logic error = 1'b1;
    int tries = 0;
    while (error !== 1'b0 && tries < 10) begin
      apb_access(1'b1, CTRL, value, read_data, error);
      tries++;
    end
    if (error !== 1'b0) begin
      errors++;
      $display("XCHECK FAIL CTRL write not taken after %0d tries", tries);
    end
  endtask

  // window write and read once READY is up
  // The answers that the functional side returns to pclk have no reset of
  // their own, so a window command that ends at all shows them defined.
  task automatic window_access(input logic [31:0] command, output logic error);
    logic [31:0] read_data;
    apb_access(1'b1, WIN_CMD, command, read_data, error);
    if (pready !== 1'b1 || error !== 1'b0) begin
      errors++;
      $display("XCHECK FAIL window command %0d after %s: pready %b, pslverr %b", command, phase_name, pready, error);
    end
  endtask

  task automatic window_check();
    logic [31:0] read_data;
    logic [63:0] word;
    logic error;
    int tries = 0;
    read_data = '0;
    while (read_data[3] !== 1'b1 && tries < 100) begin
      apb_access(1'b0, STATUS, '0, read_data, error);
      tries++;
    end
    if (read_data[3] !== 1'b1) begin
      errors++;
      $display("XCHECK FAIL READY not up after %s: STATUS %s", phase_name, bit_text(read_data, 32));
      return;
    end
    apb_access(1'b1, WIN_ADDR, 32'h0000_0601, read_data, error);
    apb_access(1'b1, WIN_WDATA_LO, WINDOW_WORD[31:0], read_data, error);
    apb_access(1'b1, WIN_WDATA_HI, WINDOW_WORD[63:32], read_data, error);
    window_access(32'd2, error);
    window_access(32'd1, error);
    apb_access(1'b0, WIN_RDATA_LO, '0, word[31:0], error);
    apb_access(1'b0, WIN_RDATA_HI, '0, word[63:32], error);
    if (word !== WINDOW_WORD) begin
      errors++;
      $display("XCHECK FAIL window read after %s: %s", phase_name, bit_text(word, 64));
    end else begin
      $display("XCHECK window word written and read back after %s", phase_name);
    end
  endtask

  task automatic open_window(input string name);
    phase_name = name;
    cycle = 0;
    half_started = 1'b0;
    half_last = 1'bx;
    checking = 1'b1;
  endtask

  task automatic smp_cycles(input int count);
    repeat (count) @(posedge clk_smp);
  endtask

  // shift mode
  // scan_mode changes only while clk_smp and tclk are stopped, as in the
  // interface, and scan_in is left idle because the chains are not stitched.
  task automatic shift_and_leave();
    checking = 1'b0;
    smp_running = 1'b0;
    #3;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    #3;
    tclk_running = 1'b1;
    repeat (16) @(posedge tclk);
    tclk_running = 1'b0;
    #12;
    scan_en = 1'b0;
    #3;
    scan_mode = 1'b0;
    open_window("shift mode");
    #2.25;
    smp_running = 1'b1;
  endtask

  initial begin
    bit init_run;
    int waited;

    init_run = $test$plusargs("init");

    // presetn is held with rst_n, because without it the APB registers would
    // stay unknown by design. presetn is released 60 ns ahead of rst_n, so
    // that the APB side is out of reset before clk_half runs and only the
    // functional side's own clear can define the answers to pclk. Both are
    // released between clk_smp edges.
    #40.25;
    presetn = 1'b1;
    #60;
    rst_n = 1'b1;
    open_window("reset");

    if (!init_run) begin
      // RUN stays 0, ENABLE lets the lanes take samples
      fork
        begin
          write_ctrl(32'h2);
          window_check();
          register_reads();
        end
        begin
          smp_cycles(WINDOW);
          apb_stop = 1'b1;
        end
      join

      shift_and_leave();
      apb_stop = 1'b0;
      fork
        begin
          write_ctrl(32'h2);
          window_check();
          register_reads();
        end
        begin
          smp_cycles(WINDOW);
          apb_stop = 1'b1;
        end
      join
    end else begin
      // one initialization, up to the end of the zero-set burst
      fork
        begin
          write_ctrl(32'h3);
          register_reads();
        end
        begin
          waited = 0;
          while (waited < INIT_LIMIT && !(id_value !== 'x && burst_words >= 4 * id_value[7:0])) begin
            @(posedge clk_smp);
            waited++;
          end
          smp_cycles(20);
          apb_stop = 1'b1;
        end
      join
      if (id_value === 'x || burst_words != 4 * id_value[7:0]) begin
        errors++;
        $display("XCHECK FAIL zero-set burst: %0d words in %0d clk_smp cycles, ID %h",
                 burst_words, cycle, id_value);
      end else begin
        $display("XCHECK zero-set burst of %0d words ended by clk_smp cycle %0d", burst_words, cycle);
      end
    end

    checking = 1'b0;
    $display("XCHECK %0d clk_smp cycles checked, %0d unknown values", checked_cycles, errors);
    if (errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  end

endmodule
