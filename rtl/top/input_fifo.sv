module input_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             open,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  localparam int PTR_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]   entry_q [DEPTH];
  logic [PTR_W-1:0]   write_ptr_q;
  logic [PTR_W-1:0]   read_ptr_q;
  logic [COUNT_W-1:0] count_q;
  logic [COUNT_W-1:0] count_next;
  logic               push;
  logic               pop;

  // a beat taken while closed is dropped, because open falls one edge after
  // a reject while the registered ready may still be high
  assign push = in_valid & in_ready & open;
  assign pop = out_pop & out_valid;

  always_comb begin
    if (!open) begin
      count_next = '0;
    end else begin
      count_next = count_q + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      in_ready <= 1'b0;
    end else begin
      count_q <= count_next;
      in_ready <= open & (count_next < COUNT_W'(DEPTH));
      if (!open) begin
        write_ptr_q <= '0;
        read_ptr_q <= '0;
      end else begin
        if (push) begin
          write_ptr_q <= (write_ptr_q == PTR_W'(DEPTH - 1)) ? '0 : write_ptr_q + 1'b1;
        end
        if (pop) begin
          read_ptr_q <= (read_ptr_q == PTR_W'(DEPTH - 1)) ? '0 : read_ptr_q + 1'b1;
        end
      end
    end
  end

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    gated_register #(
      .WIDTH     (WIDTH),
      .RESETTABLE(1'b0)
    ) u_entry (
      .clk    (clk),
      .rst_n  (rst_n),
      .scan_en(scan_en),
      .load   (push & (write_ptr_q == PTR_W'(i))),
      .d      (in_data),
      .q      (entry_q[i])
    );
  end

  assign out_valid = (count_q != '0);
  assign out_data = entry_q[read_ptr_q];

endmodule
