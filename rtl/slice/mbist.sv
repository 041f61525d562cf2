module mbist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_start,
  input  logic [3:0] bist_inject,
  output logic       bist_done,
  output logic [3:0] bist_fail,
  output logic       running,
  output logic       enable,
  output logic [8:0] address,
  output logic       write,
  output logic       read,
  output logic [3:0] value,
  output logic       checkerboard,
  output logic       clear,
  input  logic [3:0] bank_fail
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] SETUP = 3'd1;
  localparam logic [2:0] LEAD = 3'd2;
  localparam logic [2:0] MARCH = 3'd3;
  localparam logic [2:0] TAIL = 3'd4;
  localparam logic [2:0] DRAIN = 3'd5;
  localparam logic [2:0] FINISH = 3'd6;

  logic [2:0] phase;
  logic       background;
  logic [2:0] element;
  logic [8:0] count;
  logic       second;
  logic [3:0] inject;
  logic       last_operation;
  logic       descending;
  logic       data;

  // march c- elements
  // 0: w0, 1: up r0 w1, 2: up r1 w0, 3: down r0 w1, 4: down r1 w0, 5: r0.
  // Elements 0 and 5 have one operation per word, the others two.
  assign last_operation = second || element == 3'd0 || element == 3'd5;
  assign descending = element == 3'd3 || element == 3'd4;
  assign data = second ? element[0] : (element == 3'd2 || element == 3'd4);

  assign running = phase != IDLE;
  assign enable = phase == LEAD || phase == MARCH || phase == TAIL;
  assign clear = phase == SETUP;
  assign checkerboard = background;
  assign address = descending ? ~count : count;
  assign write = phase == MARCH && (second || element == 3'd0);
  assign read = phase == MARCH && !second && element != 3'd0;

  // expected data of the injected banks is inverted
  assign value = {4{data}} ^ ({4{read}} & inject);

  // sequence
  // A quiet cycle with the port select unchanged comes before and after
  // each change of the BIST enable (SETUP, LEAD, TAIL, DRAIN). FINISH waits
  // for the compare of the last read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      background <= 1'b0;
      element <= 3'd0;
      count <= 9'd0;
      second <= 1'b0;
      inject <= 4'd0;
      bist_done <= 1'b0;
      bist_fail <= 4'd0;
    end else begin
      case (phase)
        IDLE: begin
          if (bist_start) begin
            phase <= SETUP;
            background <= 1'b0;
            element <= 3'd0;
            count <= 9'd0;
            second <= 1'b0;
            inject <= bist_inject;
            bist_done <= 1'b0;
            bist_fail <= 4'd0;
          end
        end
        SETUP: begin
          phase <= LEAD;
        end
        LEAD: begin
          phase <= MARCH;
        end
        MARCH: begin
          if (!last_operation) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            count <= count + 9'd1;
            if (count == 9'd511) begin
              if (element != 3'd5) begin
                element <= element + 3'd1;
              end else begin
                element <= 3'd0;
                background <= 1'b1;
                if (background) begin
                  phase <= TAIL;
                end
              end
            end
          end
        end
        TAIL: begin
          phase <= DRAIN;
        end
        DRAIN: begin
          phase <= FINISH;
        end
        FINISH: begin
          phase <= IDLE;
          bist_done <= 1'b1;
          bist_fail <= bank_fail;
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

endmodule
