// Register-ring node and crossing to the core clock
module vsb_ring_node (
  // Ring side
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [15:0] ring_in,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out,
  output logic        ring_out_valid,

  // Core side
  input  logic        clk,
  input  logic        rst_n,
  output logic        reg_req_valid,
  output logic        reg_req_write,
  output logic [7:0]  reg_req_addr,
  output logic [15:0] reg_req_wdata,
  input  logic        reg_rsp_valid,
  input  logic [15:0] reg_rsp_rdata,
  input  logic        reg_rsp_error
);

  typedef enum logic [2:0] {
    RING_IDLE,
    RING_START,
    RING_WAIT,
    RING_HEADER,
    RING_DATA
  } ring_state_e;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_WITHDRAWN,
    CORE_DONE
  } core_state_e;

  // Crossing signals
  logic        request;
  logic        request_sync;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        core_running;
  logic        held_write;
  logic [7:0]  held_addr;
  logic [15:0] held_wdata;
  logic [15:0] answer_rdata;
  logic        answer_error;

  // Ring clock domain

  ring_state_e ring_state;
  logic [15:0] in_flit;
  logic        in_valid;
  logic        in_second;
  logic        in_local;
  logic        in_taken;
  logic [15:0] response_rdata;
  logic        response_error;

  // Register the ring input
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_flit <= '0;
      in_valid <= 1'b0;
    end else begin
      in_flit <= ring_in;
      in_valid <= ring_in_valid;
    end
  end

  // Decode a header flit
  logic        is_header;
  logic        is_request;
  logic [5:0]  hops;
  logic        for_this_node;
  logic        accept;
  logic [15:0] forward_flit;
  logic        forward;

  assign is_header = in_valid && !in_second;
  assign is_request = !in_flit[15];
  assign hops = in_flit[13:8];
  assign for_this_node = is_request && hops == 6'd0;
  assign accept = ring_state == RING_IDLE;

  // Count down the hops of a passing request
  assign forward_flit = is_header && is_request ? {in_flit[15:14], hops - 6'd1, in_flit[7:0]} : in_flit;
  assign forward = is_header ? !for_this_node : in_valid && !in_local;

  // Track the two flits of each packet
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_second <= 1'b0;
      in_local <= 1'b0;
      in_taken <= 1'b0;
    end else if (in_valid) begin
      in_second <= !in_second;
      if (!in_second) begin
        in_local <= for_this_node;
        in_taken <= for_this_node && accept;
      end
    end
  end

  // Hold the consumed request; a request that arrives while one is open is dropped
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      held_write <= 1'b0;
      held_addr <= '0;
      held_wdata <= '0;
    end else begin
      if (is_header && for_this_node && accept) begin
        held_write <= in_flit[14];
        held_addr <= in_flit[7:0];
      end
      if (in_valid && in_second && in_taken) begin
        held_wdata <= in_flit;
      end
    end
  end

  // Hand the request to the core and wait for its answer. A new request
  // starts only after the previous acknowledge has returned to zero, and a
  // core in reset is answered at once with an error.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_state <= RING_IDLE;
      request <= 1'b0;
      response_rdata <= '0;
      response_error <= 1'b0;
    end else begin
      case (ring_state)
        RING_IDLE: begin
          if (in_valid && in_second && in_taken) begin
            ring_state <= RING_START;
          end
        end
        RING_START: begin
          if (!core_running) begin
            response_rdata <= '0;
            response_error <= 1'b1;
            ring_state <= RING_HEADER;
          end else if (!acknowledge_sync) begin
            request <= 1'b1;
            ring_state <= RING_WAIT;
          end
        end
        RING_WAIT: begin
          if (!core_running) begin
            request <= 1'b0;
            response_rdata <= '0;
            response_error <= 1'b1;
            ring_state <= RING_HEADER;
          end else if (acknowledge_sync) begin
            request <= 1'b0;
            response_rdata <= answer_rdata;
            response_error <= answer_error;
            ring_state <= RING_HEADER;
          end
        end
        RING_HEADER: begin
          ring_state <= RING_DATA;
        end
        default: begin
          ring_state <= RING_IDLE;
        end
      endcase
    end
  end

  // Drive the ring output. The ring master keeps at most one request
  // outstanding on the whole ring, so a response never meets passing traffic
  // here and needs no merge with it.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out <= '0;
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= forward || ring_state == RING_HEADER || ring_state == RING_DATA;
      if (forward) begin
        ring_out <= forward_flit;
      end else if (ring_state == RING_HEADER) begin
        ring_out <= {1'b1, held_write, response_error, 5'b0, held_addr};
      end else if (ring_state == RING_DATA) begin
        ring_out <= held_write ? 16'd0 : response_rdata;
      end
    end
  end

  // See the core reset and the acknowledge in ring_clk
  vsb_sync u_core_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (rst_n),
    .q     (core_running)
  );

  vsb_sync u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // Core clock domain

  core_state_e core_state;

  vsb_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // Run the access. A request withdrawn before its answer (ring or core
  // reset) finishes without an acknowledge, so that no late acknowledge can
  // complete a later request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state <= CORE_IDLE;
      acknowledge <= 1'b0;
      reg_req_valid <= 1'b0;
      reg_req_write <= 1'b0;
      reg_req_addr <= '0;
      reg_req_wdata <= '0;
    end else begin
      reg_req_valid <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (request_sync) begin
            reg_req_valid <= 1'b1;
            reg_req_write <= held_write;
            reg_req_addr <= held_addr;
            reg_req_wdata <= held_wdata;
            core_state <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (reg_rsp_valid && request_sync) begin
            acknowledge <= 1'b1;
            core_state <= CORE_DONE;
          end else if (reg_rsp_valid) begin
            core_state <= CORE_IDLE;
          end else if (!request_sync) begin
            core_state <= CORE_WITHDRAWN;
          end
        end
        CORE_WITHDRAWN: begin
          if (reg_rsp_valid) begin
            core_state <= CORE_IDLE;
          end
        end
        default: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Hold the answer for the ring side. These flops have no reset, because
  // the ring side may still be taking them after a core reset has cut a
  // raised acknowledge short.
  always_ff @(posedge clk) begin
    if (rst_n && core_state == CORE_BUSY && reg_rsp_valid && request_sync) begin
      answer_rdata <= reg_rsp_rdata;
      answer_error <= reg_rsp_error;
    end
  end

endmodule
