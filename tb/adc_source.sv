module adc_source (
  input  logic       rst_n,
  output logic       adc_clk,
  output logic [9:0] adc_a_data,
  output logic [9:0] adc_b_data
);

  localparam int LINES_MAX = 131072;

  // data changes this long after each edge, inside the 0 to 10 ns input budget
  localparam realtime LAUNCH_DELAY = 5.0ns;

  logic [39:0] lines [LINES_MAX];
  int          line_count;
  realtime     period;

  // rising edges since rst_n rose, the first one being 1
  int          edge_number;

  // held at 0 while set, so that a run can start the stream again after a capture soft reset
  bit          hold;

  task automatic load(input string folder, input int count);
    if (count > LINES_MAX) begin
      $display("BENCH FAIL %s holds %0d ADC lines, more than the bench's %0d", folder, count, LINES_MAX);
      $error("too many ADC lines");
    end
    $readmemh({folder, "/adc.hex"}, lines, 0, count - 1);
    line_count = count;
  endtask

  function automatic logic [39:0] line(input int index);
    if (index < 0 || index >= line_count) begin
      return '0;
    end
    return lines[index];
  endfunction

  function automatic bit stream_done();
    return edge_number > line_count;
  endfunction

  // free running, also during reset, as the converter forwards it; a run may change the period before it starts
  initial begin
    adc_clk = 1'b0;
    adc_a_data = '0;
    adc_b_data = '0;
    line_count = 0;
    edge_number = 0;
    hold = 1'b0;
    period = 46.468ns;
    #0.1ns;
    forever begin
      #(period / 2.0);
      adc_clk = 1'b1;
      #(period / 2.0);
      adc_clk = 1'b0;
    end
  end

  // I of a line before its rising edge, Q before the falling edge after it
  always @(posedge adc_clk) begin
    logic [39:0] value;
    if (rst_n && !hold) begin
      edge_number = edge_number + 1;
    end else begin
      edge_number = 0;
    end
    #(LAUNCH_DELAY);
    value = edge_number > 0 ? line(edge_number - 1) : '0;
    adc_a_data = value[29:20];
    adc_b_data = value[9:0];
  end

  always @(negedge adc_clk) begin
    logic [39:0] value;
    #(LAUNCH_DELAY);
    value = rst_n ? line(edge_number) : '0;
    adc_a_data = value[39:30];
    adc_b_data = value[19:10];
  end

  // the bench releases rst_n after a falling edge, so line 0 is set up here
  always @(posedge rst_n) begin
    logic [39:0] value;
    value = line(0);
    adc_a_data = value[39:30];
    adc_b_data = value[19:10];
  end

endmodule
