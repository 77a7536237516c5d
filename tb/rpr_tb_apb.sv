// APB4 requester

module rpr_tb_apb (
  input  logic        pclk,
  input  logic        presetn,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  output logic [3:0]  apb_pstrb,
  output logic [2:0]  apb_pprot,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  import rpr_tb_pkg::*;

  // A write waits for every accepted command to derive its positions, so allow a long access.
  localparam int ACCESS_TIMEOUT = 20000;

  bit busy = 0;
  bit access_phase = 0;
  realtime access_began_at = 0.0;
  realtime last_start = 0.0;
  realtime last_done = 0.0;
  int last_wait = 0;
  int transfers = 0;

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h0;
    apb_pwdata = 32'h0;
    apb_pstrb = 4'h0;
    apb_pprot = 3'h0;
  end

  // one transfer; with immediate set, the setup phase starts in the current cycle
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          input logic [3:0] strobe, input bit immediate, output logic [31:0] read_data,
                          output bit error, output bit aborted);
    int waited;
    if (!immediate) begin
      @(posedge pclk);
    end
    if (busy) begin
      fail($sformatf("APB transfer to %03h started while another is in progress", address));
    end
    busy = 1;
    enable_write_in_flight = write && address == ADDR_CTRL && strobe[0] && data[0];
    last_start = $realtime;
    apb_psel <= #(drive_delay) 1'b1;
    apb_penable <= #(drive_delay) 1'b0;
    apb_pwrite <= #(drive_delay) write;
    apb_paddr <= #(drive_delay) address;
    apb_pwdata <= #(drive_delay) write ? data : $urandom;
    apb_pstrb <= #(drive_delay) write ? strobe : 4'h0;
    apb_pprot <= #(drive_delay) 3'($urandom);
    aborted = 0;
    error = 0;
    read_data = 32'h0;
    waited = 0;

    // setup phase
    @(posedge pclk);
    if (!presetn) begin
      aborted = 1;
    end else begin
      apb_penable <= #(drive_delay) 1'b1;
      access_phase = 1;
      access_began_at = $realtime;

      // access phase
      forever begin
        @(posedge pclk);
        if (!presetn) begin
          aborted = 1;
          break;
        end
        if (apb_pready) begin
          break;
        end
        waited++;
        if (waited > ACCESS_TIMEOUT) begin
          fail($sformatf("APB %s of %03h did not complete in %0d pclk cycles", string'(write ? "write" : "read"),
                         address, ACCESS_TIMEOUT));
          aborted = 1;
          break;
        end
      end
    end
    if (!aborted) begin
      read_data = apb_prdata;
      error = apb_pslverr;
      progress();
      if (!write && !error && address == ADDR_STATUS) begin
        check_status_read(read_data);
      end
    end
    apb_psel <= #(drive_delay) 1'b0;
    apb_penable <= #(drive_delay) 1'b0;
    apb_paddr <= #(drive_delay) 12'($urandom);
    apb_pwdata <= #(drive_delay) $urandom;
    apb_pstrb <= #(drive_delay) 4'($urandom);
    access_phase = 0;
    last_wait = waited;
    last_done = $realtime;
    transfers++;

    // track what the block must now hold
    if (!aborted && write && !error && is_config_address(address)) begin
      logic [31:0] value;
      value = register_model[address];
      for (int b = 0; b < 4; b++) begin
        if (strobe[b]) begin
          value[8 * b +: 8] = data[8 * b +: 8];
        end
      end
      register_model[address] = value;
      if (address == ADDR_CTRL && !value[0]) begin
        enable_off_from = $realtime + 2.0 * clk_period;
      end
    end
    enable_write_in_flight = 0;
    busy = 0;
  endtask

  task automatic write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit aborted;
    transfer(1, address, data, 4'hF, 0, unused, error, aborted);
    if (aborted) begin
      fail($sformatf("APB write %03h = %08h aborted", address, data));
    end else if (error) begin
      fail($sformatf("APB write %03h = %08h completed with pslverr", address, data));
    end
  endtask

  task automatic read(logic [11:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    transfer(0, address, 32'h0, 4'h0, 0, data, error, aborted);
    if (aborted) begin
      fail($sformatf("APB read %03h aborted", address));
    end else if (error) begin
      fail($sformatf("APB read %03h completed with pslverr", address));
    end
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, expected));
    end
  endtask

  // an access that must complete with pslverr
  task automatic access_expect_error(bit write, logic [11:0] address, logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    bit aborted;
    transfer(write, address, data, 4'hF, 0, read_data, error, aborted);
    if (aborted || !error) begin
      fail($sformatf("APB %s of %03h completed without pslverr", string'(write ? "write" : "read"), address));
    end
  endtask

endmodule
