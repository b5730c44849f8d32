// P element stream of the sweep. The reader fetches P words in order into an element queue, and
// the writer packs swept elements, which arrive in the same order, back into words. Writes take
// the P port first, and the reader waits for a free cycle.
module elorn_solver_stream
  import elorn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,

  // P port
  output logic        p_enable,
  output logic        p_write,
  output logic [2:0]  p_macro,
  output logic [7:0]  p_addr,
  output logic [63:0] p_wdata,
  input  logic [63:0] p_rdata,

  // element queue
  output logic [4:0]  count,
  output logic [31:0] head_first,
  output logic [31:0] head_second,
  input  logic [1:0]  pop,

  // swept elements
  input  logic        push_first,
  input  logic        push_second,
  input  logic [31:0] data_first,
  input  logic [31:0] data_second,
  output logic        written_all
);

  localparam int DEPTH = 16;

  logic [31:0] queue [DEPTH];
  logic [3:0]  read_pointer;
  logic [3:0]  write_pointer;
  logic [9:0]  read_word;
  logic [2:0]  read_macro;
  logic [7:0]  read_address;
  logic        read_inflight;
  logic        read_issue;

  logic [9:0]  write_word;
  logic [2:0]  write_macro;
  logic [7:0]  write_address;
  logic        low_valid;
  logic [31:0] low_data;
  logic        write_issue;
  logic [63:0] write_data;

  logic [31:0] element_first;

  // packer
  assign element_first = push_first ? data_first : data_second;

  always_comb begin
    write_issue = 1'b0;
    write_data = {data_second, element_first};
    if (push_first && push_second) begin
      write_issue = 1'b1;
      write_data = low_valid ? {element_first, low_data} : {data_second, element_first};
    end else if (push_first || push_second) begin
      write_issue = low_valid;
      write_data = {element_first, low_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      low_valid <= 1'b0;
      write_word <= '0;
      write_macro <= '0;
      write_address <= '0;
    end else begin
      if (push_first && push_second) begin
        low_valid <= low_valid;
      end else if (push_first || push_second) begin
        low_valid <= !low_valid;
      end

      if (write_issue) begin
        write_word <= write_word + 1'b1;
        if (write_macro == 3'd4) begin
          write_macro <= '0;
          write_address <= write_address + 1'b1;
        end else begin
          write_macro <= write_macro + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_first && push_second) begin
      low_data <= data_second;
    end else if (push_first || push_second) begin
      low_data <= element_first;
    end
  end

  assign written_all = (write_word == 10'(P_WORDS));

  // reader
  assign read_issue = (read_word != 10'(P_WORDS)) && !write_issue
                      && (32'(count) + (read_inflight ? 32'd2 : 32'd0) + 32'd2 <= 32'(DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_word <= 10'(P_WORDS);
      read_macro <= '0;
      read_address <= '0;
      read_inflight <= 1'b0;
    end else if (start) begin
      read_word <= '0;
      read_macro <= '0;
      read_address <= '0;
      read_inflight <= 1'b0;
    end else begin
      read_inflight <= read_issue;
      if (read_issue) begin
        read_word <= read_word + 1'b1;
        if (read_macro == 3'd4) begin
          read_macro <= '0;
          read_address <= read_address + 1'b1;
        end else begin
          read_macro <= read_macro + 1'b1;
        end
      end
    end
  end

  // queue
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      read_pointer <= read_pointer + 4'(pop);
      if (read_inflight) begin
        write_pointer <= write_pointer + 4'd2;
      end
      count <= count + (read_inflight ? 5'd2 : 5'd0) - 5'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (read_inflight) begin
      queue[write_pointer] <= p_rdata[31:0];
      queue[write_pointer + 4'd1] <= p_rdata[63:32];
    end
  end

  assign head_first = queue[read_pointer];
  assign head_second = queue[read_pointer + 4'd1];

  // port
  assign p_enable = write_issue || read_issue;
  assign p_write = write_issue;
  assign p_macro = write_issue ? write_macro : read_macro;
  assign p_addr = write_issue ? write_address : read_address;
  assign p_wdata = write_data;

endmodule
