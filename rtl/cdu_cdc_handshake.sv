module cdu_cdc_handshake (
  // fabric side
  input  logic        clk_fabric,
  input  logic        rst_fabric_n,
  input  logic        start,
  input  logic [11:0] addr,
  input  logic        write,
  input  logic [31:0] wdata,
  output logic        done,
  output logic [31:0] rdata,
  output logic        error,
  output logic        mesh_in_reset,

  // mesh side
  input  logic        clk_mesh,
  input  logic        rst_mesh_n,
  output logic        acc_valid,
  output logic        acc_write,
  output logic [11:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic [31:0] acc_rdata,
  input  logic        acc_error
);

  logic        req;
  logic        busy;
  logic        ack;
  logic        req_synced;
  logic        ack_synced;
  logic        mesh_running;
  logic        complete;
  logic        abandon;
  logic        first;
  logic [11:0] request_addr;
  logic        request_write;
  logic [31:0] request_wdata;
  logic [31:0] response_rdata;
  logic        response_error;

  // synchronizers
  cdu_sync u_req_sync (
    .clk   (clk_mesh),
    .rst_n (rst_mesh_n),
    .d     (req),
    .q     (req_synced)
  );

  cdu_sync u_ack_sync (
    .clk   (clk_fabric),
    .rst_n (rst_fabric_n),
    .d     (ack),
    .q     (ack_synced)
  );

  // Not reset, so that it already shows the mesh state in the first cycle after a fabric reset.
  cdu_sync u_mesh_reset_sync (
    .clk   (clk_fabric),
    .rst_n (1'b1),
    .d     (rst_mesh_n),
    .q     (mesh_running)
  );

  assign mesh_in_reset = ~mesh_running;

  // fabric: request and completion
  assign complete = req & ack_synced;
  assign abandon = busy & ~complete & mesh_in_reset;
  assign done = complete | abandon;
  assign error = abandon | response_error;
  assign rdata = response_rdata;

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      busy <= 1'b0;
      req <= 1'b0;
    end else if (done) begin
      busy <= 1'b0;
      req <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end
      if ((start | busy) & ~ack_synced & ~mesh_in_reset) begin
        req <= 1'b1;
      end
    end
  end

  // The request bundle has no reset. A fabric reset can drop req while the mesh side
  // captures, and the bundle must then stay as it was.
  always_ff @(posedge clk_fabric) begin
    if (start) begin
      request_addr <= addr;
      request_write <= write;
      request_wdata <= wdata;
    end
  end

  // mesh: capture and answer
  assign first = req_synced & ~ack & ~acc_valid;

  always_ff @(posedge clk_mesh) begin
    if (!rst_mesh_n) begin
      acc_valid <= 1'b0;
      ack <= 1'b0;
      acc_write <= 1'b0;
      acc_addr <= '0;
      acc_wdata <= '0;
    end else begin
      acc_valid <= first;
      if (first) begin
        acc_write <= request_write;
        acc_addr <= request_addr;
        acc_wdata <= request_wdata;
      end
      if (acc_valid) begin
        ack <= 1'b1;
      end else if (!req_synced) begin
        ack <= 1'b0;
      end
    end
  end

  // The response has no reset either, so a mesh reset that races the fabric's
  // capture cannot change the bits being captured.
  always_ff @(posedge clk_mesh) begin
    if (acc_valid) begin
      response_rdata <= acc_rdata;
      response_error <= acc_error;
    end
  end

endmodule
