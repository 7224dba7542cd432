// ============================================================================
//  capsule_setup.sv   Per-segment capsule constants, multi-cycle
// ============================================================================

// One segment is worked on at a time. Its constants reach the output register
// 36 cycles after the accepting clock edge (18 for a dot) and wait there, and
// the next descriptor is accepted from the same cycle on.

module capsule_setup
  import ink_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic             clk,
  input  logic             rst_n,

  // queue head
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [63:0]      in_desc,
  input  logic [ROW_W-1:0] in_top,
  input  logic [ROW_W-1:0] in_bottom,

  // constants to the walker
  output logic             out_valid,
  input  logic             out_ready,
  output seg_setup_t       out_setup
);

  localparam int LANE_SHIFT = $clog2(LANES);
  localparam int LAST_PIXEL = PANEL_WIDTH - 1;

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    ROOT,
    DIVIDE,
    DIRECTION,
    PROJECT,
    DONE
  } state_t;

  state_t     state;
  logic [3:0] step;
  logic       accept;
  logic       hand_over;

  // ==========================================================================
  //  Descriptor
  // ==========================================================================
  logic [15:0]        x0;
  logic [14:0]        y0;
  logic signed [9:0]  dx;
  logic signed [9:0]  dy;
  logic [8:0]         width;
  logic [3:0]         color;
  logic [ROW_W-1:0]   top;
  logic [ROW_W-1:0]   bottom;

  assign in_ready = state == IDLE;
  assign accept   = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (accept) begin
      {x0, y0, dx, dy, width, color} <= in_desc;
      top                            <= in_top;
      bottom                         <= in_bottom;
    end
  end

  // ==========================================================================
  //  Terms of the held descriptor
  // ==========================================================================
  // These registers follow the descriptor registers on every clock, one to
  // four cycles behind, and are read only after the four prepare cycles.
  logic [9:0]         dx_magnitude;
  logic [9:0]         dy_magnitude;
  logic signed [11:0] dx_triple;
  logic signed [11:0] dy_triple;
  logic signed [17:0] x_low;
  logic signed [17:0] x_high;
  logic [9:0]         extent;
  logic signed [11:0] offset_y;
  logic [18:0]        dx_sq;
  logic [18:0]        dy_sq;
  logic [19:0]        radicand;
  logic signed [17:0] box_left;
  logic signed [17:0] box_right;
  logic [8:0]         col_first;
  logic [8:0]         col_last;
  logic signed [11:0] offset_x;

  always_ff @(posedge clk) begin
    dx_magnitude <= 10'(dx < 0 ? -11'(dx) : 11'(dx));
    dy_magnitude <= 10'(dy < 0 ? -11'(dy) : 11'(dy));
    dx_triple    <= 12'(dx) + (12'(dx) <<< 1);
    dy_triple    <= 12'(dy) + (12'(dy) <<< 1);
    x_low        <= 18'(x0) + (dx < 0 ? 18'(dx) : 18'sd0);
    x_high       <= 18'(x0) + (dx > 0 ? 18'(dx) : 18'sd0);
    extent       <= 10'((10'(width) + 10'd1) >> 1) + 10'd16;
    offset_y     <= 12'((17'(top) << 4) + 17'd8 - 17'(y0));
  end

  always_ff @(posedge clk) begin
    dx_sq     <= square(dx_magnitude);
    dy_sq     <= square(dy_magnitude);
    box_left  <= x_low - 18'(extent);
    box_right <= x_high + 18'(extent);
  end

  always_ff @(posedge clk) begin
    radicand  <= 20'(dx_sq) + 20'(dy_sq);
    col_first <= 9'(clamp_pixel(14'(box_left >>> 4)) >> LANE_SHIFT);
    col_last  <= 9'(clamp_pixel(14'(box_right >>> 4)) >> LANE_SHIFT);
  end

  always_ff @(posedge clk) begin
    offset_x <= 12'((18'(col_first) << (4 + LANE_SHIFT)) + 18'd8 - 18'(x0));
  end

  // ==========================================================================
  //  Width terms, from the accept
  // ==========================================================================
  // 2^16 / width one quotient bit a cycle over 17 cycles, and width^2 by
  // shift and add over the first nine
  logic [4:0]  width_step;
  logic [8:0]  width_remainder;
  logic [16:0] width_inv;
  logic [17:0] width_sq;
  logic [9:0]  width_partial;
  logic        width_bit;
  logic [3:0]  width_index;

  assign width_partial = {width_remainder, width_step == 5'd17};
  assign width_bit     = width_partial >= 10'(width);
  assign width_index   = 4'(width_step - 5'd9);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      width_step <= '0;
    end else if (accept) begin
      width_step <= 5'd17;
    end else if (width_step != '0) begin
      width_step <= width_step - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      width_remainder <= '0;
      width_sq        <= '0;
    end else if (width_step != '0) begin
      width_remainder <= 9'(width_bit ? width_partial - 10'(width) : width_partial);
      width_inv       <= {width_inv[15:0], width_bit};
      if (width_step >= 5'd9) begin
        width_sq <= (width_sq << 1) + (width[width_index] ? 18'(width) : 18'd0);
      end
    end
  end

  // ==========================================================================
  //  Length, one result bit a cycle
  // ==========================================================================
  logic [9:0]  root;
  logic [10:0] root_remainder;
  logic [12:0] root_partial;
  logic [13:0] root_difference;
  logic        root_bit;

  assign root_partial    = {root_remainder, radicand[2 * step +: 2]};
  assign root_difference = {1'b0, root_partial} - 14'({root, 2'b01});
  assign root_bit        = !root_difference[13];

  always_ff @(posedge clk) begin
    if (state == PREPARE) begin
      root           <= '0;
      root_remainder <= '0;
    end else if (state == ROOT) begin
      root           <= {root[8:0], root_bit};
      root_remainder <= 11'(root_bit ? root_difference : 14'(root_partial));
    end
  end

  // ==========================================================================
  //  Inverse and direction, two quotient bits a cycle
  // ==========================================================================
  // The quotient digits of 2^22 / length come out high first, each from three
  // parallel trial subtractions of length, 2 * length and 3 * length. The
  // first divide cycle only forms 3 * length. dx and dy are multiplied by the
  // digits one cycle later.
  logic [11:0]        root_triple;
  logic [9:0]         divide_remainder;
  logic [11:0]        divide_partial;
  // bits 11:10 of a difference are zero whenever its borrow is clear
  /* verilator lint_off UNUSEDSIGNAL */
  logic [12:0]        less_one;
  logic [12:0]        less_two;
  logic [12:0]        less_three;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]         quotient_digit;
  logic signed [23:0] product_x;
  logic signed [23:0] product_y;

  assign divide_partial = {divide_remainder, 1'b0, step == 4'd12};
  assign less_one       = 13'(divide_partial) - 13'(root);
  assign less_two       = 13'(divide_partial) - 13'({root, 1'b0});
  assign less_three     = 13'(divide_partial) - 13'(root_triple);

  always_ff @(posedge clk) begin
    if (state == ROOT) begin
      divide_remainder <= '0;
      quotient_digit   <= '0;
      product_x        <= '0;
      product_y        <= '0;
    end else if (state == DIVIDE) begin
      root_triple <= 12'(root) + 12'({root, 1'b0});
      if (step == 4'd13 || step == '0) begin
        quotient_digit <= '0;
      end else if (!less_three[12]) begin
        quotient_digit   <= 2'd3;
        divide_remainder <= 10'(less_three);
      end else if (!less_two[12]) begin
        quotient_digit   <= 2'd2;
        divide_remainder <= 10'(less_two);
      end else if (!less_one[12]) begin
        quotient_digit   <= 2'd1;
        divide_remainder <= 10'(less_one);
      end else begin
        quotient_digit   <= 2'd0;
        divide_remainder <= 10'(divide_partial);
      end
      product_x <= (product_x <<< 2) + 24'(digit_multiple(quotient_digit, dx, dx_triple));
      product_y <= (product_y <<< 2) + 24'(digit_multiple(quotient_digit, dy, dy_triple));
    end
  end

  logic signed [13:0] dir_x;
  logic signed [13:0] dir_y;
  logic signed [13:0] dir_x_negated;
  logic signed [13:0] dir_y_negated;
  logic signed [13:0] dir_x_next;
  logic signed [13:0] dir_y_next;

  // a dot points along x
  assign dir_x_next = root == '0 ? 14'sd4096 : 14'(product_x >>> 10);
  assign dir_y_next = root == '0 ? 14'sd0 : 14'(product_y >>> 10);

  always_ff @(posedge clk) begin
    if (state == DIRECTION) begin
      dir_x         <= dir_x_next;
      dir_y         <= dir_y_next;
      dir_x_negated <= -dir_x_next;
      dir_y_negated <= -dir_y_next;
    end
  end

  // ==========================================================================
  //  Start terms, radix-4 Booth over the offsets
  // ==========================================================================
  // The offsets shift up two bits a cycle, so each digit is the top three.
  logic signed [25:0] along_start;
  logic signed [25:0] across_start;
  logic [12:0]        digits_x;
  logic [12:0]        digits_y;

  always_ff @(posedge clk) begin
    if (state == DIRECTION) begin
      along_start  <= '0;
      across_start <= '0;
      digits_x     <= {offset_x, 1'b0};
      digits_y     <= {offset_y, 1'b0};
    end else if (state == PROJECT) begin
      along_start  <= add_three(along_start <<< 2,
                                booth_term(digits_x[12:10], dir_x, dir_x_negated),
                                booth_term(digits_y[12:10], dir_y, dir_y_negated));
      across_start <= add_three(across_start <<< 2,
                                booth_term(digits_y[12:10], dir_x, dir_x_negated),
                                booth_term(digits_x[12:10], dir_y_negated, dir_y));
      digits_x     <= digits_x << 2;
      digits_y     <= digits_y << 2;
    end
  end

  // ==========================================================================
  //  Sequence
  // ==========================================================================
  assign hand_over = state == DONE && width_step == '0 && (!out_valid || out_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      step  <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= PREPARE;
            step  <= 4'd3;
          end
        end
        PREPARE: begin
          step <= step - 1'b1;
          if (step == '0) begin
            step  <= 4'd9;
            if (dx == '0 && dy == '0) begin
              state <= DIRECTION;
            end else begin
              state <= ROOT;
            end
          end
        end
        ROOT: begin
          step <= step - 1'b1;
          if (step == '0) begin
            state <= DIVIDE;
            step  <= 4'd13;
          end
        end
        DIVIDE: begin
          step <= step - 1'b1;
          if (step == '0) begin
            state <= DIRECTION;
          end
        end
        DIRECTION: begin
          state <= PROJECT;
          step  <= 4'd5;
        end
        PROJECT: begin
          step <= step - 1'b1;
          if (step == '0) begin
            state <= DONE;
          end
        end
        DONE: begin
          if (hand_over) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  //  Output register
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (hand_over) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hand_over) begin
      out_setup.color        <= color;
      out_setup.length       <= root;
      out_setup.width_sq     <= width_sq;
      out_setup.width_inv    <= width_inv;
      out_setup.dir_x        <= dir_x;
      out_setup.dir_y        <= dir_y;
      out_setup.along_start  <= along_start;
      out_setup.across_start <= across_start;
      out_setup.col_first    <= col_first;
      out_setup.col_last     <= col_last;
      out_setup.row_first    <= top;
      out_setup.row_last     <= bottom;
    end
  end

  // ==========================================================================
  //  Helpers
  // ==========================================================================
  // x^2 as one row per bit: x_i at 2i and x_i * x_j (j > i) at i + j + 1
  function automatic logic [18:0] square(input logic [9:0] value);
    logic [19:0] total;
    total = '0;
    for (int i = 0; i < 10; i++) begin
      total = total + (value[i] ? ((20'(value) >> (i + 1)) << (2 * i + 2)) | (20'd1 << (2 * i))
                                : 20'd0);
    end
    return 19'(total);
  endfunction

  function automatic logic [11:0] clamp_pixel(input logic signed [13:0] pixel);
    if (pixel < 0) begin
      return '0;
    end
    if (pixel > 14'(LAST_PIXEL)) begin
      return 12'(LAST_PIXEL);
    end
    return pixel[11:0];
  endfunction

  function automatic logic signed [11:0] digit_multiple(input logic [1:0] digit,
                                                        input logic signed [9:0] value,
                                                        input logic signed [11:0] triple);
    case (digit)
      2'd1:    return 12'(value);
      2'd2:    return 12'(value) <<< 1;
      2'd3:    return triple;
      default: return '0;
    endcase
  endfunction

  // one carry-save level before the carry-propagate add
  function automatic logic signed [25:0] add_three(input logic [25:0] a, input logic [25:0] b,
                                                   input logic [25:0] c);
    logic [25:0] sum;
    logic [25:0] carry;
    sum   = a ^ b ^ c;
    carry = 26'(((a & b) | (a & c) | (b & c)) << 1);
    return sum + carry;
  endfunction

  function automatic logic signed [25:0] booth_term(input logic [2:0] triple,
                                                    input logic signed [13:0] value,
                                                    input logic signed [13:0] negated);
    case (triple)
      3'b001, 3'b010: return 26'(value);
      3'b011:         return 26'(value) <<< 1;
      3'b100:         return 26'(negated) <<< 1;
      3'b101, 3'b110: return 26'(negated);
      default:        return '0;
    endcase
  endfunction

endmodule
