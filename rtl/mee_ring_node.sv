// Register ring node: forwards packets for other nodes and serves its own through mee_regs.
module mee_ring_node (
  input  logic ring_clk,
  input  logic ring_rst_n,                  // pin, asynchronous
  input  logic test_mode,
  input  logic test_hold,                   // reset on test mode entry, of ring_clk
  input  logic ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic ring_out_valid,
  output logic [31:0] ring_out_data,
  // clk side, to mee_regs
  input  logic clk,
  input  logic rst_n,                       // synchronous, of clk
  output logic acc_valid,
  output logic acc_write,
  output logic [15:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic acc_done,
  input  logic [31:0] acc_rdata);

  typedef enum logic [1:0] {EXPECT_HEADER, EXPECT_PASS_DATA, EXPECT_OWN_DATA, EXPECT_DROP_DATA} parse_state_t;
  typedef enum logic [2:0] {NODE_IDLE, NODE_DATA, NODE_LAUNCH, NODE_WAIT, NODE_RESP_HEADER, NODE_RESP_DATA} node_state_t;

  logic pin_sync_rst_n;
  logic ring_sync_rst_n;
  parse_state_t parse_state;
  node_state_t node_state;

  logic word_command;
  logic word_write;
  logic [5:0] word_hop;
  logic [15:0] word_addr;
  logic take_command;

  logic forward_valid;
  logic [31:0] forward_data;

  logic command_write;
  logic [15:0] command_addr;
  logic [31:0] command_data;                // write data, then the answer

  logic launch_valid;
  logic launch_ready;
  logic access_done;
  logic access_drop;
  logic [31:0] access_rdata;

  mee_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_in_n(ring_rst_n),
    .test_mode(test_mode),
    .rst_out_n(pin_sync_rst_n));

  assign ring_sync_rst_n = pin_sync_rst_n && !test_hold;

  // HEADER FIELDS
  assign word_command = ring_in_data[31];
  assign word_write = ring_in_data[30];
  assign word_hop = ring_in_data[29:24];
  assign word_addr = ring_in_data[15:0];

  assign take_command = ring_in_valid && parse_state == EXPECT_HEADER && word_command && word_hop == 6'd0;

  // PASS-THROUGH
  always_comb begin
    forward_valid = 1'b0;
    forward_data = ring_in_data;
    if (ring_in_valid) begin
      case (parse_state)
        EXPECT_HEADER: begin
          if (!word_command) begin
            forward_valid = 1'b1;
          end else if (word_hop != 6'd0) begin
            forward_valid = 1'b1;
            forward_data[29:24] = word_hop - 6'd1;
          end
        end
        EXPECT_PASS_DATA: forward_valid = 1'b1;
        default: forward_valid = 1'b0;
      endcase
    end
  end

  // PACKET PARSER
  // Every response and every write command carries one data word after its header. The parser
  // keeps following the framing while the node is in reset, because a data word must never be
  // taken as a header. A packet whose header arrives in reset is dropped whole, and an idle
  // cycle in reset marks a packet boundary, which also sets the framing after power-up.
  always_ff @(posedge ring_clk) begin
    if (ring_in_valid) begin
      case (parse_state)
        EXPECT_HEADER: begin
          if (!word_command || word_write) begin
            if (!ring_sync_rst_n) begin
              parse_state <= EXPECT_DROP_DATA;
            end else if (take_command) begin
              parse_state <= EXPECT_OWN_DATA;
            end else begin
              parse_state <= EXPECT_PASS_DATA;
            end
          end
        end
        default: parse_state <= EXPECT_HEADER;
      endcase
    end else if (!ring_sync_rst_n) begin
      parse_state <= EXPECT_HEADER;
    end
  end

  // OWN COMMAND
  // The ring master sends one command at a time, so a command that finds the node busy
  // breaks that rule and is dropped. A command waits while the clk domain is in reset, and
  // one already handed across is dropped without a response if that reset comes.
  always_ff @(posedge ring_clk) begin
    if (!ring_sync_rst_n) begin
      node_state <= NODE_IDLE;
      command_write <= 1'b0;
      command_addr <= '0;
      command_data <= '0;
    end else begin
      case (node_state)
        NODE_IDLE: begin
          if (take_command) begin
            command_write <= word_write;
            command_addr <= word_addr;
            node_state <= word_write ? NODE_DATA : NODE_LAUNCH;
          end
        end
        NODE_DATA: begin
          if (ring_in_valid) begin
            command_data <= ring_in_data;
            node_state <= NODE_LAUNCH;
          end
        end
        NODE_LAUNCH: begin
          if (launch_ready) begin
            node_state <= NODE_WAIT;
          end
        end
        NODE_WAIT: begin
          if (access_done) begin
            node_state <= NODE_RESP_HEADER;
            if (!command_write) begin
              command_data <= access_rdata;
            end
          end else if (access_drop) begin
            node_state <= NODE_IDLE;
            command_data <= '0;
          end
        end
        NODE_RESP_HEADER: begin
          if (!ring_in_valid) begin
            node_state <= NODE_RESP_DATA;
          end
        end
        default: begin
          node_state <= NODE_IDLE;
          command_data <= '0;
        end
      endcase
    end
  end

  assign launch_valid = node_state == NODE_LAUNCH;

  // RING OUTPUT
  // Idle words are driven as zero, so no written key stays in the output register.
  always_ff @(posedge ring_clk) begin
    if (!ring_sync_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else if (node_state == NODE_RESP_DATA) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= command_data;
    end else if (forward_valid) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= forward_data;
    end else if (node_state == NODE_RESP_HEADER && !ring_in_valid) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= {1'b0, command_write, 6'd0, 8'd0, command_addr};
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end
  end

  // CROSSING TO THE REGISTERS
  mee_handshake_sync #(.REQ_WIDTH(49), .ACK_WIDTH(32)) u_crossing (
    .src_clk(ring_clk),
    .src_rst_n(ring_sync_rst_n),
    .src_valid(launch_valid),
    .src_ready(launch_ready),
    .src_data({command_write, command_addr, command_data}),
    .src_done(access_done),
    .src_drop(access_drop),
    .src_ack_data(access_rdata),
    .dst_clk(clk),
    .dst_rst_n(rst_n),
    .dst_valid(acc_valid),
    .dst_data({acc_write, acc_addr, acc_wdata}),
    .dst_done(acc_done),
    .dst_ack_data(acc_rdata));

endmodule
