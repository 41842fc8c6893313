// Echo writer. We accept the sample stream, hunt for smp_first and count each window of 2,048 words into the
// buffer that the sequencer names. A window cut short by a new smp_first is dropped and the new one starts at
// once. When a window closes while a search is due, smp_ready is held low (BLOCKED) until the sequencer's
// resume. Each stored word passes the word register, then the request registers that drive the banks. The
// write data trails the request by one cycle because the bank registers the request once before its SRAM.
module cbt_echo_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        smp_valid,
  input  logic        smp_first,
  input  logic [63:0] smp_data,
  output logic        smp_ready,
  input  logic        wr_buffer_next,
  input  logic        search_due,
  input  logic        resume,
  output logic        wr_valid,
  output logic        wr_buffer,
  output logic [10:0] wr_addr,
  output logic [63:0] wr_data,
  output logic        window_done,
  output logic        window_drop
);

  typedef enum logic [1:0] {
    HUNT    = 2'd0,
    FILL    = 2'd1,
    BLOCKED = 2'd2
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [10:0] count;
  logic [10:0] count_next;
  logic        ready_next;
  logic        accept;
  logic        starting;
  logic        filling;
  logic        last_word;
  logic        store;
  logic [10:0] store_index;

  logic        word_clk;
  logic [63:0] word_q;
  logic [63:0] data_q;
  logic        store_q;
  logic        start_q;
  logic [10:0] index_q;
  logic        data_clk;
  logic        write_clk;

  // Window control
  assign accept = smp_valid & smp_ready;
  assign starting = accept & smp_first;
  assign filling = accept & !smp_first & (state == FILL);
  assign last_word = filling & (count == 11'd2047);
  assign store = starting | filling;
  assign store_index = starting ? 11'd0 : count;

  always_comb begin
    state_next = state;
    count_next = count;
    ready_next = 1'b1;
    if (starting) begin
      state_next = FILL;
      count_next = 11'd1;
    end else if (last_word) begin
      state_next = search_due ? BLOCKED : HUNT;
      count_next = 11'd0;
      ready_next = !search_due;
    end else if (filling) begin
      count_next = count + 11'd1;
    end else if (state == BLOCKED) begin
      state_next = resume ? HUNT : BLOCKED;
      ready_next = resume;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HUNT;
      count <= 11'd0;
      smp_ready <= 1'b0;
      window_done <= 1'b0;
      window_drop <= 1'b0;
    end else begin
      state <= state_next;
      count <= count_next;
      smp_ready <= ready_next;
      window_done <= last_word;
      window_drop <= starting & (state == FILL);
    end
  end

  // Stage 1: word register
  cbt_clock_gate u_word_gate (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_q <= smp_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_q <= 1'b0;
      start_q <= 1'b0;
      index_q <= 11'd0;
    end else begin
      store_q <= store;
      start_q <= starting;
      index_q <= store_index;
    end
  end

  // Stage 2: write register
  cbt_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (store_q),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= word_q;
  end

  // Stage 3: write data
  cbt_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (wr_valid),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_data <= data_q;
  end

  // The buffer is taken one edge after the first word is accepted. The sequencer swaps buffers on the edge
  // after window_done, so a window that starts right behind the previous one still gets the new buffer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_buffer <= 1'b0;
      wr_addr <= 11'd0;
    end else begin
      wr_valid <= store_q;
      wr_addr <= index_q;
      if (start_q) begin
        wr_buffer <= wr_buffer_next;
      end
    end
  end

endmodule
