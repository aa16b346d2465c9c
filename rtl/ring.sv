// Register ring slave: frame decode, forwarding and the ring_clk side of the handshake.
module ring (
  input  logic        clk_ring,
  input  logic        rst_ring_n,

  // RING
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  // HANDSHAKE
  output logic        req,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  output logic        req_write,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic [1:0]  ack_status
);

  typedef enum logic [2:0] {
    RX_SKIP,       // after reset, until the input is idle and ack is seen low
    RX_IDLE,       // next valid byte is a header
    RX_FORWARD,
    RX_TAKE,
    RX_DROP
  } rx_mode_t;

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT,
    RESPOND
  } access_t;

  logic [7:0]  in_data;
  logic        in_valid;
  logic        ack_seen;
  rx_mode_t    rx_mode;
  logic [2:0]  rx_count;       // byte of the frame in in_data
  access_t     access;
  logic [2:0]  tx_count;       // response byte, 7 when all are sent
  logic [31:0] resp_data;
  logic [1:0]  resp_status;

  // INPUT REGISTER
  // It has no reset and samples through ring reset, so that after the reset
  // the slave knows whether a frame was still running.
  always_ff @(posedge clk_ring) begin
    in_data  <= ring_in_data;
    in_valid <= ring_in_valid;
  end

  sync_2ff u_ack_sync (
    .clk (clk_ring),
    .d   (ack),
    .q   (ack_seen)
  );

  // FRAME DECODE
  logic [1:0] in_type;
  logic [3:0] in_hop;
  logic       in_request;
  logic       busy;
  logic       header;
  logic       take_header;
  logic       take_addr;
  logic       take_data;
  logic       take_last;
  logic       forward;
  logic       sending;

  assign in_type    = in_data[7:6];
  assign in_hop     = in_data[3:0];
  assign in_request = (in_type == 2'b01) || (in_type == 2'b10);
  assign busy       = access != IDLE;
  assign header     = rst_ring_n && in_valid && rx_mode == RX_IDLE;

  assign take_header = header && !busy && in_request && in_hop == 4'd0;
  assign take_addr   = rst_ring_n && in_valid && rx_mode == RX_TAKE && rx_count <= 3'd2;
  assign take_data   = rst_ring_n && in_valid && rx_mode == RX_TAKE && rx_count >= 3'd3;
  assign take_last   = take_data && rx_count == 3'd6;
  assign forward     = (header && !busy && !take_header) || (in_valid && rx_mode == RX_FORWARD);
  assign sending     = access == RESPOND && tx_count != 3'd7;

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      rx_mode  <= RX_SKIP;
      rx_count <= 3'd0;
    end else begin
      case (rx_mode)
        RX_SKIP: begin
          if (!in_valid && !ack_seen) begin
            rx_mode <= RX_IDLE;
          end
        end

        RX_IDLE: begin
          rx_count <= 3'd1;
          if (in_valid) begin
            if (busy) begin
              rx_mode <= RX_DROP;
            end else if (take_header) begin
              rx_mode <= RX_TAKE;
            end else begin
              rx_mode <= RX_FORWARD;
            end
          end
        end

        // A frame cut short ends here too; the next valid byte is a header.
        default: begin
          rx_count <= rx_count + 3'd1;
          if (!in_valid || rx_count == 3'd6) begin
            rx_mode <= RX_IDLE;
          end
        end
      endcase
    end
  end

  // REQUEST REGISTERS
  // Not reset: they must stay put under an abandoned access.
  always_ff @(posedge clk_ring) begin
    if (take_header) begin
      req_write <= in_type[1];
    end
    if (take_addr) begin
      req_addr <= {req_addr[7:0], in_data};
    end
    if (take_data) begin
      req_wdata <= {req_wdata[23:0], in_data};
    end
  end

  // ACCESS
  // A new request waits for the acknowledge of any older one to be seen low.
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      access   <= IDLE;
      req      <= 1'b0;
      tx_count <= 3'd0;
    end else begin
      case (access)
        IDLE: begin
          if (take_last) begin
            access <= ISSUE;
          end
        end

        ISSUE: begin
          if (!ack_seen) begin
            req    <= 1'b1;
            access <= WAIT;
          end
        end

        WAIT: begin
          tx_count <= 3'd0;
          if (ack_seen) begin
            req    <= 1'b0;
            access <= RESPOND;
          end
        end

        RESPOND: begin
          if (tx_count != 3'd7) begin
            tx_count <= tx_count + 3'd1;
          end
          if (tx_count >= 3'd6 && !ack_seen) begin
            access <= IDLE;
          end
        end
      endcase
    end
  end

  // RESPONSE CAPTURE
  // Loads on every edge until the synchronized acknowledge is high, so the
  // last load is on the edge where it turns high.
  always_ff @(posedge clk_ring) begin
    if (access == WAIT && !ack_seen) begin
      resp_data   <= req_write ? req_wdata : ack_rdata;
      resp_status <= ack_status;
    end
  end

  // OUTPUT REGISTER
  logic [7:0] forward_byte;
  logic [7:0] response_byte;

  assign forward_byte = (rx_mode == RX_IDLE && in_request && in_hop != 4'd0) ? {in_data[7:4], in_hop - 4'd1} : in_data;

  always_comb begin
    case (tx_count)
      3'd0:    response_byte = {2'b11, resp_status, 4'd0};
      3'd1:    response_byte = req_addr[15:8];
      3'd2:    response_byte = req_addr[7:0];
      3'd3:    response_byte = resp_data[31:24];
      3'd4:    response_byte = resp_data[23:16];
      3'd5:    response_byte = resp_data[15:8];
      default: response_byte = resp_data[7:0];
    endcase
  end

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 8'd0;
    end else begin
      ring_out_valid <= forward || sending;
      ring_out_data  <= sending ? response_byte : forward_byte;
    end
  end

  // CHECKS
  always_ff @(posedge clk_ring) begin
    if (rst_ring_n) begin
      assert (!(req && (take_header || take_addr || take_data)));
      assert (!(req && access != WAIT));
      assert (!(forward && sending));
    end
  end

endmodule
