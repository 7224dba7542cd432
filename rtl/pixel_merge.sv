// ============================================================================
//  pixel_merge.sv   Line-buffer read, palette lookup and coverage blend
// ============================================================================

module pixel_merge
  import ink_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_en,

  // pixel streams
  input  logic [59:0]                          base_pix,
  input  logic                                 base_de,
  input  logic                                 base_hsync,
  input  logic                                 base_vsync,
  output logic [59:0]                          comp_pix,
  output logic                                 comp_de,
  output logic                                 comp_hsync,
  output logic                                 comp_vsync,

  // registered syncs for the line counter
  output logic                                 de_q,
  output logic                                 hsync_q,
  output logic                                 vsync_q,
  input  logic [LINE_W-1:0]                    line_index,
  input  logic                                 index_valid,

  // other domains
  input  logic                                 core_ok,
  input  logic                                 blend_enable,
  input  logic                                 pal_valid,
  input  logic [PALETTE_W-1:0]                 pal_pending,
  input  logic                                 fill_valid,
  input  logic [LINE_W:0]                      fill_tag,

  // line buffer read ports
  output logic [LB_MACROS-1:0]                 lb_read_en,
  output logic [LB_MACROS-1:0][LB_ADDR_W-1:0]  lb_read_addr,
  input  logic [LB_MACROS-1:0][LB_DATA_W-1:0]  lb_read_data
);

  // ==========================================================================
  //  Line buffer layout
  // ==========================================================================
  localparam int          PAIR_W        = 11;
  localparam int          PANEL_PAIRS   = PANEL_WIDTH / 2;
  localparam logic [7:0]  LAST_COVERAGE = 8'(LB_COVERAGE_WORDS - 1);
  localparam logic [2:0]  LAST_COLOR    = 3'(LB_COLOR_WORDS - 1);
  localparam logic [5:0]  COLOR_ROW     = 6'(LB_COVERAGE_WORDS / LB_MACROS);

  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_COVERAGE,
    FETCH_COLOR,
    FETCH_LAST
  } fetch_state_t;

  // ==========================================================================
  //  Stage 1: boundary registers
  // ==========================================================================
  logic [59:0] pix1_q;
  logic        de1_q;
  logic        hsync1_q;
  logic        vsync1_q;

  always_ff @(posedge clk) begin
    pix1_q <= base_pix;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      de1_q    <= 1'b0;
      hsync1_q <= 1'b0;
      vsync1_q <= 1'b0;
    end else begin
      de1_q    <= base_de;
      hsync1_q <= base_hsync;
      vsync1_q <= base_vsync;
    end
  end

  assign de_q    = de1_q;
  assign hsync_q = hsync1_q;
  assign vsync_q = vsync1_q;

  // ==========================================================================
  //  Line and frame events
  // ==========================================================================
  logic              de2_q;
  logic              hsync2_q;
  logic              vsync2_q;
  logic              line_start;
  logic              line_end;
  logic              vsync_edge;
  logic              blanking;
  logic              armed_q;
  logic              frame_start;
  logic              frame_blend_q;
  logic [LINE_W-1:0] next_line_q;
  logic [LINE_W-1:0] line_q;

  // events of the pair in stage 1 against the pair in stage 2
  assign line_start  = de1_q & ~de2_q;
  assign line_end    = ~de1_q & de2_q;
  assign vsync_edge  = vsync1_q & ~vsync2_q;
  assign blanking    = ~de1_q & ~de2_q;
  assign frame_start = line_start & armed_q;

  // The next line is predicted when a line ends, so that its first words can
  // be read in horizontal blanking, which can be shorter than the time
  // between the hsync edge and the line. After a vsync edge it is line 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q       <= 1'b0;
      frame_blend_q <= 1'b0;
      next_line_q   <= '0;
      line_q        <= '0;
    end else begin
      if (vsync_edge) begin
        armed_q <= 1'b1;
      end else if (frame_start) begin
        armed_q <= 1'b0;
      end
      if (frame_start) begin
        frame_blend_q <= blend_enable;
      end
      if (line_end) begin
        next_line_q <= (armed_q | vsync_edge) ? '0 : line_index + LINE_W'(1);
      end else if (vsync_edge && blanking) begin
        next_line_q <= '0;
      end
      if (line_start) begin
        line_q <= next_line_q;
      end
    end
  end

  // ==========================================================================
  //  Fill tags
  // ==========================================================================
  logic [1:0]             tag_valid_q;
  logic [1:0][LINE_W-1:0] tag_line_q;
  logic                   fill_half;

  assign fill_half = fill_tag[LINE_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid_q <= '0;
      tag_line_q  <= '0;
    end else if (!core_ok) begin
      tag_valid_q <= '0;
    end else if (fill_valid) begin
      for (int half = 0; half < 2; half++) begin
        if (fill_half == 1'(half)) begin
          tag_valid_q[half] <= 1'b1;
          tag_line_q[half]  <= fill_tag[LINE_W-1:0];
        end
      end
    end
  end

  // ==========================================================================
  //  Line-buffer prefetch
  // ==========================================================================
  fetch_state_t fetch_q;
  logic         fetch_start;
  logic         fetch_ok_q;
  logic         fetch_stale;

  // A fill into the half of the next line spoils the words already read, so
  // the prefetch restarts if it is still in blanking. Otherwise the line is
  // passed unchanged.
  assign fetch_stale = fill_valid & (fill_half == next_line_q[0]);
  assign fetch_start = line_end | (vsync_edge & blanking) | (fetch_stale & blanking);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_q    <= FETCH_IDLE;
      fetch_ok_q <= 1'b0;
    end else if (fetch_start) begin
      fetch_q    <= FETCH_COVERAGE;
      fetch_ok_q <= 1'b0;
    end else if (line_start) begin
      // a line that starts before the prefetch ends is passed unchanged
      fetch_q    <= FETCH_IDLE;
      fetch_ok_q <= fetch_ok_q & ~fetch_stale;
    end else begin
      case (fetch_q)
        FETCH_COVERAGE: fetch_q <= FETCH_COLOR;
        FETCH_COLOR:    fetch_q <= FETCH_LAST;
        FETCH_LAST:     fetch_q <= FETCH_IDLE;
        default:        fetch_q <= FETCH_IDLE;
      endcase
      fetch_ok_q <= ((fetch_q == FETCH_LAST) | fetch_ok_q) & ~fetch_stale;
    end
  end

  // ==========================================================================
  //  Pair position
  // ==========================================================================
  logic [PAIR_W-1:0] pair_q;
  logic              coverage_turn;
  logic              color_turn;

  // index of the pair in stage 2, held at its maximum on overlong lines
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_q <= '0;
    end else if (line_start) begin
      pair_q <= '0;
    end else if (de1_q && (pair_q != '1)) begin
      pair_q <= pair_q + PAIR_W'(1);
    end
  end

  // the pair entering stage 2 starts a coverage or colour word
  assign coverage_turn = de1_q & (line_start | (pair_q[2:0] == 3'd7));
  assign color_turn    = de1_q & (line_start | (pair_q[7:0] == 8'd255));

  // ==========================================================================
  //  Line-buffer reads
  // ==========================================================================
  logic       read_prefetch_coverage;
  logic       read_prefetch_color;
  logic       read_line_coverage;
  logic       read_line_color;
  logic       read_en;
  logic       read_color;
  logic [1:0] read_macro;
  logic [5:0] read_row;
  logic       read_half;

  // next words of the line
  logic [7:0] coverage_word_q;
  logic [1:0] coverage_macro_q;
  logic [5:0] coverage_row_q;
  logic [2:0] color_word_q;
  logic [1:0] color_macro;
  logic [5:0] color_row;

  // One read a clock at most: coverage reads fall on pair 0 of a word and
  // colour reads on pair 4, and the prefetch runs only in blanking.
  assign read_prefetch_coverage = (fetch_q == FETCH_COVERAGE);
  assign read_prefetch_color    = (fetch_q == FETCH_COLOR);
  assign read_line_coverage     = de1_q & de2_q & (pair_q[2:0] == 3'd0)
                                  & (coverage_word_q <= LAST_COVERAGE);
  assign read_line_color        = de1_q & de2_q & (pair_q[7:0] == 8'd4)
                                  & (color_word_q <= LAST_COLOR);

  // colour word c is line word 171 + c
  always_comb begin
    case (color_word_q)
      3'd1:    color_macro = 2'd1;
      3'd2:    color_macro = 2'd2;
      3'd4:    color_macro = 2'd1;
      3'd5:    color_macro = 2'd2;
      default: color_macro = 2'd0;
    endcase
    color_row = (color_word_q >= 3'd3) ? COLOR_ROW + 6'd1 : COLOR_ROW;
  end

  always_comb begin
    read_en    = 1'b0;
    read_color = 1'b0;
    read_macro = 2'd0;
    read_row   = 6'd0;
    read_half  = line_q[0];
    if (read_prefetch_coverage) begin
      read_en   = 1'b1;
      read_half = next_line_q[0];
    end else if (read_prefetch_color) begin
      read_en    = 1'b1;
      read_color = 1'b1;
      read_row   = COLOR_ROW;
      read_half  = next_line_q[0];
    end else if (read_line_coverage) begin
      read_en    = 1'b1;
      read_macro = coverage_macro_q;
      read_row   = coverage_row_q;
    end else if (read_line_color) begin
      read_en    = 1'b1;
      read_color = 1'b1;
      read_macro = color_macro;
      read_row   = color_row;
    end
  end

  always_comb begin
    for (int m = 0; m < LB_MACROS; m++) begin
      lb_read_en[m]   = read_en & (read_macro == 2'(m));
      lb_read_addr[m] = {read_half, read_row};
    end
  end

  // word pointers, word w in macro w mod 3 at row w / 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coverage_word_q  <= '0;
      coverage_macro_q <= '0;
      coverage_row_q   <= '0;
      color_word_q     <= '0;
    end else begin
      if (read_prefetch_coverage) begin
        coverage_word_q  <= 8'd1;
        coverage_macro_q <= 2'd1;
        coverage_row_q   <= 6'd0;
      end else if (read_line_coverage) begin
        coverage_word_q <= coverage_word_q + 8'd1;
        if (coverage_macro_q == 2'd2) begin
          coverage_macro_q <= 2'd0;
          coverage_row_q   <= coverage_row_q + 6'd1;
        end else begin
          coverage_macro_q <= coverage_macro_q + 2'd1;
        end
      end
      if (read_prefetch_color) begin
        color_word_q <= 3'd1;
      end else if (read_line_color) begin
        color_word_q <= color_word_q + 3'd1;
      end
    end
  end

  // read data returns the clock after the read
  logic                 return_valid_q;
  logic                 return_color_q;
  logic [1:0]           return_macro_q;
  logic [LB_DATA_W-1:0] return_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid_q <= 1'b0;
      return_color_q <= 1'b0;
      return_macro_q <= '0;
    end else begin
      return_valid_q <= read_en;
      return_color_q <= read_color;
      return_macro_q <= read_macro;
    end
  end

  assign return_word = lb_read_data[return_macro_q];

  // ==========================================================================
  //  Held line words
  // ==========================================================================
  logic                 coverage_next_clk;
  logic                 coverage_clk;
  logic                 color_next_clk;
  logic                 color_clk;
  logic [LB_DATA_W-1:0] coverage_next_q;
  logic [LB_DATA_W-1:0] coverage_q;
  logic [LB_DATA_W-1:0] color_next_q;
  logic [LB_DATA_W-1:0] color_q;

  clock_gate u_coverage_next_gate (
    .clk     (clk),
    .enable  (return_valid_q & ~return_color_q),
    .test_en (test_en),
    .gclk    (coverage_next_clk)
  );

  clock_gate u_coverage_gate (
    .clk     (clk),
    .enable  (coverage_turn),
    .test_en (test_en),
    .gclk    (coverage_clk)
  );

  clock_gate u_color_next_gate (
    .clk     (clk),
    .enable  (return_valid_q & return_color_q),
    .test_en (test_en),
    .gclk    (color_next_clk)
  );

  clock_gate u_color_gate (
    .clk     (clk),
    .enable  (color_turn),
    .test_en (test_en),
    .gclk    (color_clk)
  );

  always_ff @(posedge coverage_next_clk) begin
    coverage_next_q <= return_word;
  end

  always_ff @(posedge coverage_clk) begin
    coverage_q <= coverage_next_q;
  end

  always_ff @(posedge color_next_clk) begin
    color_next_q <= return_word;
  end

  always_ff @(posedge color_clk) begin
    color_q <= color_next_q;
  end

  // ==========================================================================
  //  Stage 2: pair position and blend decision
  // ==========================================================================
  logic [59:0] pix2_q;
  logic        tag_hit;
  logic        blend;
  logic [7:0]  coverage_pair;
  logic [3:0]  color_index;

  always_ff @(posedge clk) begin
    pix2_q <= pix1_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      de2_q    <= 1'b0;
      hsync2_q <= 1'b0;
      vsync2_q <= 1'b0;
    end else begin
      de2_q    <= de1_q;
      hsync2_q <= hsync1_q;
      vsync2_q <= vsync1_q;
    end
  end

  assign tag_hit = tag_valid_q[line_q[0]] & (tag_line_q[line_q[0]] == line_q);

  // the prefetched words must belong to the line being shown
  assign blend = de2_q
               & frame_blend_q
               & index_valid
               & (line_index == line_q)
               & tag_hit
               & fetch_ok_q
               & (pair_q < PAIR_W'(PANEL_PAIRS));

  assign coverage_pair = coverage_q[8*pair_q[2:0] +: 8];
  assign color_index   = color_q[4*pair_q[7:4] +: 4];

  // ==========================================================================
  //  Stage 3: coverage and colour index
  // ==========================================================================
  logic [59:0] pix3_q;
  logic        de3_q;
  logic        hsync3_q;
  logic        vsync3_q;
  logic [7:0]  coverage3_q;
  logic [3:0]  color3_q;

  // Coverage 0 gives back the base value exactly, so a pair that is not
  // blended goes through the same arithmetic with coverage and colour 0.
  always_ff @(posedge clk) begin
    pix3_q      <= pix2_q;
    coverage3_q <= blend ? coverage_pair : 8'd0;
    color3_q    <= blend ? color_index : 4'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      de3_q    <= 1'b0;
      hsync3_q <= 1'b0;
      vsync3_q <= 1'b0;
    end else begin
      de3_q    <= de2_q;
      hsync3_q <= hsync2_q;
      vsync3_q <= vsync2_q;
    end
  end

  // ==========================================================================
  //  Active palette
  // ==========================================================================
  logic                     palette_clk;
  logic                     palette_load;
  logic                     palette_waiting_q;
  logic                     palette_valid_q;
  logic [15:0][PIXEL_W-1:0] palette_q;

  assign palette_load = vsync_edge & (palette_waiting_q | pal_valid);

  // A reset clears the valid flag rather than the 480 palette bits, and the
  // lookup reads zero until the next load.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      palette_waiting_q <= 1'b0;
      palette_valid_q   <= 1'b0;
    end else if (palette_load) begin
      palette_waiting_q <= 1'b0;
      palette_valid_q   <= 1'b1;
    end else if (pal_valid) begin
      palette_waiting_q <= 1'b1;
    end
  end

  clock_gate u_palette_gate (
    .clk     (clk),
    .enable  (palette_load),
    .test_en (test_en),
    .gclk    (palette_clk)
  );

  always_ff @(posedge palette_clk) begin
    palette_q <= pal_pending;
  end

  // ==========================================================================
  //  Stage 4: palette colour
  // ==========================================================================
  logic [59:0]        pix4_q;
  logic               de4_q;
  logic               hsync4_q;
  logic               vsync4_q;
  logic [7:0]         coverage4_q;
  logic [PIXEL_W-1:0] color4_q;

  always_ff @(posedge clk) begin
    pix4_q      <= pix3_q;
    coverage4_q <= coverage3_q;
    color4_q    <= palette_valid_q ? palette_q[color3_q] : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      de4_q    <= 1'b0;
      hsync4_q <= 1'b0;
      vsync4_q <= 1'b0;
    end else begin
      de4_q    <= de3_q;
      hsync4_q <= hsync3_q;
      vsync4_q <= vsync3_q;
    end
  end

  // ==========================================================================
  //  Stage 5: weighted sums
  // ==========================================================================
  logic [5:0][13:0] sum5_q;
  logic [5:0][13:0] sum;
  logic             de5_q;
  logic             hsync5_q;
  logic             vsync5_q;

  // p * a + b * (15 - a) + 7 is taken as 15 * b + a * (p - b) + 7, which
  // needs one multiplier. The sum lies in 7 to 15352, so 14-bit modulo
  // arithmetic gives it exactly. Channels 0 to 2 are the left pixel.
  always_comb begin
    for (int c = 0; c < 6; c++) begin
      logic [13:0] alpha;
      logic [13:0] base;
      logic [13:0] paint;
      alpha  = {10'd0, coverage4_q[4*(c/3) +: 4]};
      base   = {4'd0, pix4_q[10*c +: 10]};
      paint  = {4'd0, color4_q[10*(c%3) +: 10]};
      sum[c] = (base << 4) - base + alpha * (paint - base) + 14'd7;
    end
  end

  always_ff @(posedge clk) begin
    sum5_q <= sum;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      de5_q    <= 1'b0;
      hsync5_q <= 1'b0;
      vsync5_q <= 1'b0;
    end else begin
      de5_q    <= de4_q;
      hsync5_q <= hsync4_q;
      vsync5_q <= vsync4_q;
    end
  end

  // ==========================================================================
  //  Stage 6: divide by 15 and output registers
  // ==========================================================================
  logic [59:0] pix6_q;
  logic [59:0] blended;
  logic        de6_q;
  logic        hsync6_q;
  logic        vsync6_q;

  // times 4369, then the top ten of 26 bits
  always_comb begin
    for (int c = 0; c < 6; c++) begin
      logic [25:0] value;
      logic [25:0] scaled;
      value               = 26'(sum5_q[c]);
      scaled              = (value << 12) + (value << 8) + (value << 4) + value;
      blended[10*c +: 10] = 10'(scaled >> 16);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix6_q   <= '0;
      de6_q    <= 1'b0;
      hsync6_q <= 1'b0;
      vsync6_q <= 1'b0;
    end else begin
      pix6_q   <= blended;
      de6_q    <= de5_q;
      hsync6_q <= hsync5_q;
      vsync6_q <= vsync5_q;
    end
  end

  // low from the edge at which the synchronized reset takes effect
  assign comp_pix   = pix6_q & {60{rst_n}};
  assign comp_de    = de6_q & rst_n;
  assign comp_hsync = hsync6_q & rst_n;
  assign comp_vsync = vsync6_q & rst_n;

endmodule
