module cle_ring_node (
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  output logic [7:0]  reg_address,
  output logic        reg_write,
  output logic [15:0] reg_write_data,
  input  logic [15:0] reg_read_data
);

  logic [1:0] position;
  logic       served;
  logic       write_packet;
  logic       take;
  logic       serve_header;
  logic       served_read;
  logic [7:0] data_low;
  logic [7:0] read_high;
  logic [7:0] out_next;

  assign take = ring_in_valid & ~rst;
  assign serve_header = ~ring_in_data[6] & (ring_in_data[5:0] == 6'd0);
  assign served_read = served & ~write_packet;

  // register writes land with byte 3
  assign reg_write = take & (position == 2'd3) & served & write_packet;
  assign reg_write_data = {ring_in_data, data_low};

  // byte rewrite
  always_comb begin
    out_next = ring_in_data;
    case (position)
      2'd0: begin
        if (serve_header) begin
          out_next[6] = 1'b1;
        end else if (!ring_in_data[6]) begin
          out_next[5:0] = ring_in_data[5:0] - 6'd1;
        end
      end
      2'd2: begin
        if (served_read) begin
          out_next = reg_read_data[7:0];
        end
      end
      2'd3: begin
        if (served_read) begin
          out_next = read_high;
        end
      end
      default: begin
      end
    endcase
  end

  // packet framing
  always_ff @(posedge clk) begin
    if (rst) begin
      position <= 2'd0;
      served <= 1'b0;
      write_packet <= 1'b0;
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (take) begin
        ring_out_data <= out_next;
      end
      if (ring_in_valid) begin
        position <= position + 2'd1;
        if (position == 2'd0) begin
          served <= serve_header;
          write_packet <= ring_in_data[7];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && position == 2'd1) begin
      reg_address <= ring_in_data;
    end
    if (take && position == 2'd2) begin
      data_low <= ring_in_data;
      read_high <= reg_read_data[15:8];
    end
  end

endmodule
