// SPI mode 0 master for the host port

`timescale 1ps / 1ps

module l1t_tb_spi_master (
  input  logic ctrl_clk,
  output logic sclk,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);

  localparam longint HALF_PS = 62500;
  localparam longint GAP_PS  = 250000;

  // Set by the test
  longint phase_ps = -1;
  bit     four_state = 1'b0;

  logic [31:0] burst [0:1023];
  longint      last_write_time = 0;
  longint      last_fetch_time = 0;
  int          passed = 0;
  int          failed = 0;
  bit          miso_unknown = 1'b0;

  initial begin
    sclk = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
  end

  task automatic report(input bit ok, input string message);
    if (ok) passed++;
    else begin
      failed++;
      if (failed <= 20) $display("FAIL spi: %s", message);
    end
  endtask

  task automatic start_frame();
    if (phase_ps >= 0) begin
      @(posedge ctrl_clk);
      #(phase_ps);
    end
    cs_n = 1'b0;
  endtask

  task automatic end_frame();
    #(HALF_PS);
    cs_n = 1'b1;
    mosi = 1'b0;
    #(GAP_PS);
  endtask

  // One byte out, one byte in, MISO sampled on the rising edge
  task automatic shift_byte(input logic [7:0] value, output logic [7:0] received);
    for (int i = 7; i >= 0; i--) begin
      mosi = value[i];
      #(HALF_PS);
      sclk = 1'b1;
      received[i] = miso;
      if (four_state && (miso !== 1'b0 && miso !== 1'b1)) miso_unknown = 1'b1;
      #(HALF_PS);
      sclk = 1'b0;
    end
  endtask

  task automatic frame_write_burst(input logic [15:0] address, input int count);
    logic [7:0] unused;
    start_frame();
    shift_byte(8'h01, unused);
    shift_byte(address[15:8], unused);
    shift_byte(address[7:0], unused);
    for (int w = 0; w < count; w++) begin
      for (int b = 3; b >= 0; b--) begin
        shift_byte(burst[w][8*b +: 8], unused);
        if (b == 0) last_write_time = $time - HALF_PS;
      end
    end
    end_frame();
  endtask


  task automatic frame_read(input logic [15:0] address, output logic [31:0] value);
    logic [7:0] received;
    logic [7:0] unused;
    start_frame();
    shift_byte(8'h02, unused);
    shift_byte(address[15:8], unused);
    shift_byte(address[7:0], unused);
    last_fetch_time = $time;
    shift_byte(8'h00, received);
    report(received === 8'h00, $sformatf("MISO not low in the dummy byte of a read of 0x%04h", address));
    for (int b = 3; b >= 0; b--) begin
      shift_byte(8'h00, received);
      value[8*b +: 8] = received;
    end

    // The slave needs 40 to 60 ns and its output delay to drop MISO
    #(HALF_PS + 40000);
    report(miso === 1'b0, $sformatf("MISO not low after the data of a read of 0x%04h", address));
    cs_n = 1'b1;
    mosi = 1'b0;
    #(GAP_PS);
  endtask

  // Frame with an unknown command byte
  task automatic frame_bad_command(input logic [7:0] command);
    logic [7:0] unused;
    start_frame();
    shift_byte(command, unused);
    shift_byte(8'h00, unused);
    shift_byte(8'h08, unused);
    for (int b = 0; b < 4; b++) shift_byte(8'hFF, unused);
    end_frame();
  endtask

  // Write frame cut after the given number of data bits
  task automatic frame_cut_write(input logic [15:0] address, input logic [31:0] value, input int bits);
    logic [7:0] unused;
    start_frame();
    shift_byte(8'h01, unused);
    shift_byte(address[15:8], unused);
    shift_byte(address[7:0], unused);
    for (int i = 31; i > 31 - bits; i--) begin
      mosi = value[i];
      #(HALF_PS);
      sclk = 1'b1;
      #(HALF_PS);
      sclk = 1'b0;
    end
    end_frame();
  endtask

  // Callers post a request and wait, so the frame code exists only once
  localparam int OP_NONE  = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ  = 2;
  localparam int OP_BAD   = 3;
  localparam int OP_CUT   = 4;

  int          operation = OP_NONE;
  logic [15:0] operation_address;
  logic [31:0] operation_value;
  int          operation_count;

  initial begin
    forever begin
      wait (operation != OP_NONE);
      case (operation)
        OP_WRITE: frame_write_burst(operation_address, operation_count);
        OP_READ:  frame_read(operation_address, operation_value);
        OP_BAD:   frame_bad_command(operation_value[7:0]);
        default:  frame_cut_write(operation_address, operation_value, operation_count);
      endcase
      operation = OP_NONE;
    end
  end

  task automatic request(input int kind, input logic [15:0] address, input logic [31:0] value, input int count);
    wait (operation == OP_NONE);
    operation_address = address;
    operation_value = value;
    operation_count = count;
    operation = kind;
    wait (operation == OP_NONE);
  endtask

  task automatic write_burst(input logic [15:0] address, input int count);
    request(OP_WRITE, address, 32'h0, count);
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] value);
    burst[0] = value;
    request(OP_WRITE, address, 32'h0, 1);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] value);
    request(OP_READ, address, 32'h0, 0);
    value = operation_value;
  endtask

  task automatic bad_command(input logic [7:0] command);
    request(OP_BAD, 16'h0, {24'h0, command}, 0);
  endtask

  task automatic cut_write(input logic [15:0] address, input logic [31:0] value, input int bits);
    request(OP_CUT, address, value, bits);
  endtask

endmodule
