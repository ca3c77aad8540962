// Register ring node

module ssw_ring_node (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  output logic        req_valid,
  output logic        req_write,
  output logic [15:0] req_address,
  output logic [31:0] req_wdata,
  input  logic [3:0]  resp_status,
  input  logic [31:0] resp_rdata
);

  localparam logic [7:0] NODE_ADDRESS = 8'h53;

  logic [2:0]  byte_count;
  logic [55:0] rx_bytes;
  logic        rx_last;
  logic        rx_done;
  logic        rx_ours;
  logic [63:0] rx_frame;
  logic [1:0]  load_delay;
  logic [63:0] answer;
  logic [63:0] tx_data;
  logic [7:0]  tx_valid;

  assign rx_last = ring_in_valid && (byte_count == 3'd7);

  // Count bytes of the current frame
  // A gap in ring_in_valid restarts the count, which drops a partial frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_count <= '0;
    end else if (ring_in_valid) begin
      byte_count <= byte_count + 3'd1;
    end else begin
      byte_count <= '0;
    end
  end

  // Shift in bytes 0 to 6
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_bytes <= '0;
    end else if (ring_in_valid) begin
      rx_bytes <= {ring_in_data, rx_bytes[55:8]};
    end
  end

  // Capture the complete frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_done  <= 1'b0;
      rx_ours  <= 1'b0;
      rx_frame <= '0;
    end else begin
      rx_done <= rx_last;
      if (rx_last) begin
        rx_ours  <= (rx_bytes[7:0] == NODE_ADDRESS);
        rx_frame <= {ring_in_data, rx_bytes};
      end
    end
  end

  // Present the request to the registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= rx_last && (rx_bytes[7:0] == NODE_ADDRESS);
    end
  end

  assign req_write   = rx_frame[8];
  assign req_address = rx_frame[31:16];
  assign req_wdata   = rx_frame[63:32];

  // Build the answer frame
  always_comb begin
    answer = rx_frame;
    if (rx_ours) begin
      answer[15:12] = resp_status;
      if (!rx_frame[8]) begin
        answer[63:32] = resp_rdata;
      end
    end
  end

  // Send the frame ten edges after its first byte
  // Byte 7 is taken seven edges after byte 0 and the registers answer one
  // edge later, so the load waits two more edges to keep the fixed latency.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_delay <= '0;
    end else begin
      load_delay <= {load_delay[0], rx_done};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_data  <= '0;
      tx_valid <= '0;
    end else if (load_delay[1]) begin
      tx_data  <= answer;
      tx_valid <= 8'hff;
    end else begin
      tx_data  <= {8'h00, tx_data[63:8]};
      tx_valid <= {1'b0, tx_valid[7:1]};
    end
  end

  assign ring_out_valid = tx_valid[0];
  assign ring_out_data  = tx_data[7:0];

endmodule
