module cdu_mshr_note_queue #(
  parameter int DEPTH = 6,
  parameter int WIDTH = 43
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             valid,
  output logic [WIDTH-1:0] data,
  output logic [3:0]       count
);

  localparam logic [2:0] LAST = 3'(DEPTH - 1);

  logic [DEPTH-1:0][WIDTH-1:0] slot_q;
  logic [2:0]                  write_q;
  logic [2:0]                  read_q;
  logic [3:0]                  count_q;
  logic                        take;

  assign take = pop && (count_q != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_q <= (write_q == LAST) ? 3'd0 : write_q + 3'd1;
      end
      if (take) begin
        read_q <= (read_q == LAST) ? 3'd0 : read_q + 3'd1;
      end
      count_q <= count_q + {3'd0, push} - {3'd0, take};
    end
  end

  // payload is read only behind the count
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && (write_q == 3'(i))) begin
        slot_q[i] <= push_data;
      end
    end
  end

  always_comb begin
    data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_q == 3'(i)) begin
        data = slot_q[i];
      end
    end
  end

  assign valid = (count_q != 4'd0);
  assign count = count_q;

endmodule
