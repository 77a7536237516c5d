// Window requests and fills

module rpr_window_request #(
  parameter int DEPTH = 32
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         push,
  input  logic [35:0]  push_data,
  output logic         room,

  output logic         req_valid,
  input  logic         req_ready,
  output logic [63:0]  req_data,

  input  logic         fill_valid,
  input  logic [239:0] fill_data,

  output logic         write_valid,
  output logic [6:0]   write_row,
  output logic [1:0]   write_slot,
  output logic [239:0] write_data,
  output logic [11:0]  written,

  output logic         busy,
  output logic         stall
);

  localparam int PTR = $clog2(DEPTH);

  // request queue: entries stay until their last beat is filled
  logic [35:0]  entry [DEPTH];
  logic [PTR:0] push_ptr;
  logic [PTR:0] send_ptr;
  logic [PTR:0] fill_ptr;
  logic [PTR:0] level;
  logic         send;
  logic         fill_done;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    rpr_clock_gate u_entry_gate (
      .clk    (clk),
      .enable (push & (push_ptr[PTR-1:0] == PTR'(i))),
      .test_en(scan_en),
      .gclk   (entry_clk)
    );

    logic [35:0] data;

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign entry[i] = data;
  end

  // skid buffer between the queue and the port register
  logic [35:0] skid [2];
  logic [1:0]  skid_count;
  logic        skid_read;
  logic        skid_write;
  logic        skid_pop;
  logic        port_load;

  assign send = (send_ptr != push_ptr) & (skid_count != 2'd2);
  assign port_load = req_ready | ~req_valid;
  assign skid_pop = port_load & (skid_count != 2'd0);

  logic pointer_clk;

  rpr_clock_gate u_pointer_gate (
    .clk    (clk),
    .enable (push | send | fill_done | reset),
    .test_en(scan_en),
    .gclk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (reset) begin
      push_ptr <= '0;
      send_ptr <= '0;
      fill_ptr <= '0;
      level <= '0;
      room <= 1'b1;
    end else begin
      if (push) begin
        push_ptr <= push_ptr + 1'b1;
      end
      if (send) begin
        send_ptr <= send_ptr + 1'b1;
      end
      if (fill_done) begin
        fill_ptr <= fill_ptr + 1'b1;
      end
      level <= level + (PTR+1)'(push) - (PTR+1)'(fill_done);
      // leave space for the row that the lookup holds in its last stage
      room <= (level + (PTR+1)'(push) - (PTR+1)'(fill_done)) <= (PTR+1)'(DEPTH - 2);
    end
  end

  logic skid_control_clk;

  rpr_clock_gate u_skid_control_gate (
    .clk    (clk),
    .enable (send | skid_pop | reset),
    .test_en(scan_en),
    .gclk   (skid_control_clk)
  );

  always_ff @(posedge skid_control_clk) begin
    if (reset) begin
      skid_count <= '0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
    end else begin
      skid_count <= skid_count + 2'(send) - 2'(skid_pop);
      if (send) begin
        skid_write <= ~skid_write;
      end
      if (skid_pop) begin
        skid_read <= ~skid_read;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_skid
    logic skid_clk;

    rpr_clock_gate u_skid_gate (
      .clk    (clk),
      .enable (send & (skid_write == 1'(i))),
      .test_en(scan_en),
      .gclk   (skid_clk)
    );

    logic [35:0] data;

    always_ff @(posedge skid_clk) begin
      data <= entry[send_ptr[PTR-1:0]];
    end

    assign skid[i] = data;
  end

  // port register: req_ready selects the load directly
  logic [35:0] port_data;
  logic        port_clk;

  rpr_clock_gate u_port_gate (
    .clk    (clk),
    .enable ((skid_count != 2'd0) | req_valid | reset),
    .test_en(scan_en),
    .gclk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (reset) begin
      req_valid <= 1'b0;
    end else if (port_load) begin
      req_valid <= (skid_count != 2'd0);
    end
  end

  always_ff @(posedge port_clk) begin
    if (port_load) begin
      port_data <= skid[skid_read];
    end
  end

  assign req_data = {28'd0, port_data};

  // fill port register
  logic         fill_reg_valid;
  logic [239:0] fill_reg_data;
  logic         fill_valid_clk;
  logic         fill_data_clk;

  rpr_clock_gate u_fill_valid_gate (
    .clk    (clk),
    .enable (fill_valid | fill_reg_valid | reset),
    .test_en(scan_en),
    .gclk   (fill_valid_clk)
  );

  always_ff @(posedge fill_valid_clk) begin
    if (reset) begin
      fill_reg_valid <= 1'b0;
    end else begin
      fill_reg_valid <= fill_valid;
    end
  end

  rpr_clock_gate u_fill_data_gate (
    .clk    (clk),
    .enable (fill_valid),
    .test_en(scan_en),
    .gclk   (fill_data_clk)
  );

  always_ff @(posedge fill_data_clk) begin
    fill_reg_data <= fill_data;
  end

  // match the fill beat to the oldest outstanding request
  logic [6:0] fill_y;
  logic [1:0] fill_first;
  logic [1:0] fill_count;
  logic [1:0] fill_comp;
  logic       fill_ref_odd;
  logic [1:0] fill_beat;
  logic [1:0] fill_k;

  assign fill_y = entry[fill_ptr[PTR-1:0]][6:0];
  assign fill_first = entry[fill_ptr[PTR-1:0]][17:16];
  assign fill_count = entry[fill_ptr[PTR-1:0]][29:28];
  assign fill_comp = entry[fill_ptr[PTR-1:0]][31:30];
  assign fill_ref_odd = entry[fill_ptr[PTR-1:0]][32];
  assign fill_k = fill_comp + {fill_ref_odd, 1'b0};
  assign fill_done = fill_reg_valid & (fill_beat == fill_count);

  assign write_valid = fill_reg_valid;
  assign write_row = {fill_y[6:5] + fill_k, fill_y[4:0]};
  assign write_slot = fill_first + fill_beat;
  assign write_data = fill_reg_data;

  logic fill_count_clk;

  rpr_clock_gate u_fill_count_gate (
    .clk    (clk),
    .enable (fill_reg_valid | reset),
    .test_en(scan_en),
    .gclk   (fill_count_clk)
  );

  always_ff @(posedge fill_count_clk) begin
    if (reset) begin
      fill_beat <= '0;
      written <= '0;
    end else begin
      written <= written + 12'd1;
      if (fill_done) begin
        fill_beat <= '0;
      end else begin
        fill_beat <= fill_beat + 2'd1;
      end
    end
  end

  // stall event, registered away from the port
  logic stall_clk;

  rpr_clock_gate u_stall_gate (
    .clk    (clk),
    .enable (req_valid | stall | reset),
    .test_en(scan_en),
    .gclk   (stall_clk)
  );

  always_ff @(posedge stall_clk) begin
    if (reset) begin
      stall <= 1'b0;
    end else begin
      stall <= req_valid & ~req_ready;
    end
  end

  assign busy = (push_ptr != fill_ptr) | (skid_count != 2'd0) | req_valid | fill_reg_valid;

endmodule
