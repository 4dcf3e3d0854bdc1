`timescale 1ns / 1ps

package output_trace_cycle;

  // The port monitor counts clk edges with a nonblocking update, so every line written at an edge, by any
  // monitor, carries the number of the cycle that this edge ends.
  longint unsigned count = 0;

  function automatic int open(string name);
    string directory;
    int file;
    if (!$value$plusargs("trace_dir=%s", directory))
      $fatal(1, "output_trace: no +trace_dir given");
    file = $fopen({directory, "/", name, ".trace"}, "w");
    if (file == 0)
      $fatal(1, "output_trace: cannot write %s/%s.trace", directory, name);
    return file;
  endfunction

endpackage

// Every output port of the design at every clk edge, written where its value changes
module output_trace_ports (
    input wire        clk,
    input wire        fft_ready,
    input wire        bmp_valid,
    input wire        bmp_last,
    input wire [63:0] bmp_data,
    input wire        trig_hit,
    input wire [7:0]  trig_bin,
    input wire        reg_ack,
    input wire [31:0] reg_rdata,
    input wire [7:0]  scan_out
);

  int file;
  bit started = 0;
  logic [63:0] held [9];

  initial file = output_trace_cycle::open("ports");
  final $fclose(file);

  function automatic void note(int index, string name, logic [63:0] value);
    if (!started || value !== held[index]) begin
      $fwrite(file, "%0d %s %0h\n", output_trace_cycle::count, name, value);
      held[index] = value;
    end
  endfunction

  always @(posedge clk) begin
    note(0, "fft_ready", fft_ready);
    note(1, "bmp_valid", bmp_valid);
    note(2, "bmp_last", bmp_last);
    note(3, "bmp_data", bmp_data);
    note(4, "trig_hit", trig_hit);
    note(5, "trig_bin", trig_bin);
    note(6, "reg_ack", reg_ack);
    note(7, "reg_rdata", reg_rdata);
    note(8, "scan_out", scan_out);
    started = 1;
    output_trace_cycle::count <= output_trace_cycle::count + 1;
  end

endmodule

// Every access at the pins of one SRAM macro, and the data of each read
module output_trace_sram #(
    parameter ADDRESS_BITS = 9,
    parameter DATA_BITS = 64
) (
    input wire                    clock,
    input wire                    enable,
    input wire                    write,
    input wire                    read,
    input wire [ADDRESS_BITS-1:0] address,
    input wire [DATA_BITS-1:0]    write_data,
    input wire [DATA_BITS-1:0]    bit_mask,
    input wire [DATA_BITS-1:0]    read_data
);

  int file;
  bit read_edge = 0;

  // The file is named after the macro's instance, the scope that holds this monitor
  initial begin
    string scope;
    int last;
    scope = $sformatf("%m");
    last = scope.len() - 1;
    while (last > 0 && scope[last] != ".")
      last--;
    file = output_trace_cycle::open(scope.substr(0, last - 1));
  end

  final $fclose(file);

  always @(posedge clock) begin
    read_edge = 0;
    if (enable === 1'b1 && write === 1'b1) begin
      $fwrite(file, "%0d write %h %h %h\n", output_trace_cycle::count, address, write_data, bit_mask);
      read_edge = read === 1'b1;
    end else if (enable === 1'b1 && write === 1'b0 && read === 1'b1) begin
      $fwrite(file, "%0d read %h\n", output_trace_cycle::count, address);
      read_edge = 1;
    end else if (enable !== 1'b0) begin
      $fwrite(file, "%0d enable=%b write=%b read=%b %h\n", output_trace_cycle::count, enable, write, read, address);
    end
  end

  // Read data is taken half a cycle after the read, once the macro has driven it
  always @(negedge clock)
    if (read_edge)
      $fwrite(file, "%0d read_data %h\n", output_trace_cycle::count, read_data);

endmodule
