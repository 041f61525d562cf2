`timescale 1ns/1ps

package lpm_sram_pkg;

  localparam int DEPTH = 16;
  localparam int ROWS = 512;
  localparam int OPERATIONS = 10240;
  localparam longint unsigned NEVER = 64'hFFFF_FFFF_FFFF_FFFF;

  bit              check_on = 0;
  longint unsigned cycle = 0;
  event            tick;
  event            rise;

  int              macros_found [4][4] = '{default: 0};
  int              slices_found [4] = '{default: 0};

  // pins of every macro in the last DEPTH core cycles
  longint unsigned pins_at [4][4][DEPTH] = '{default: NEVER};
  logic            pin_men [4][4][DEPTH];
  logic            pin_wen [4][4][DEPTH];
  logic            pin_ren [4][4][DEPTH];
  logic [8:0]      pin_addr [4][4][DEPTH];
  logic [63:0]     pin_din [4][4][DEPTH];
  logic            pin_bist_men [4][4][DEPTH];

  // complete March C- runs of every macro
  int unsigned     marches [4][4] = '{default: 0};
  bit              march_open [4][4] = '{default: 0};
  longint unsigned march_first [4][4] = '{default: NEVER};
  longint unsigned march_last [4][4] = '{default: NEVER};

  bit              quiet_next [4] = '{default: 0};
  longint unsigned pin_cycles = 0;
  longint unsigned pin_selects = 0;

  function automatic void fail(input string message);
    lpm_tb_pkg::sram_errors++;
    if (lpm_tb_pkg::sram_errors <= 40)
      $display("ERROR %0t sram: %s", $time, message);
  endfunction

  function automatic int index_after(input string text, input string name);
    int found_at;
    byte digit;
    found_at = -1;
    for (int i = 0; i + name.len() < text.len(); i++)
      if (text.substr(i, i + name.len() - 1) == name) begin
        digit = text[i + name.len()];
        if (digit >= "0" && digit <= "3")
          found_at = int'(digit - "0");
      end
    return found_at;
  endfunction

  function automatic string element_name(input int element);
    case (element)
      0:       return "w0";
      1:       return "up r0 w1";
      2:       return "up r1 w0";
      3:       return "down r0 w1";
      4:       return "down r1 w0";
      default: return "r0";
    endcase
  endfunction

  // Operation k of a run. Each background takes half of the operations, and
  // its elements 1 to 4 read and then write each row.
  function automatic void march_step(input int unsigned k, output bit write, output logic [8:0] row,
                                     output logic [63:0] data, output int element, output bit checkerboard);
    int unsigned step;
    int unsigned inner;
    bit          value;
    checkerboard = k >= OPERATIONS / 2;
    step = k % (OPERATIONS / 2);
    if (step < ROWS) begin
      element = 0;
      write = 1;
      value = 0;
      row = 9'(step);
    end else if (step >= OPERATIONS / 2 - ROWS) begin
      element = 5;
      write = 0;
      value = 0;
      row = 9'(step - (OPERATIONS / 2 - ROWS));
    end else begin
      element = 1 + int'((step - ROWS) / (2 * ROWS));
      inner = (step - ROWS) % (2 * ROWS);
      write = inner % 2 == 1;
      value = (element % 2 == 1) == write;
      row = element >= 3 ? 9'(ROWS - 1 - inner / 2) : 9'(inner / 2);
    end
    data = checkerboard ? {32{value ^ !row[0], value ^ row[0]}} : {64{value}};
  endfunction

  function automatic string march_place(input int unsigned k);
    bit          write;
    logic [8:0]  row;
    logic [63:0] data;
    int          element;
    bit          checkerboard;
    march_step(k, write, row, data, element, checkerboard);
    return $sformatf("operation %0d of %0d, %s background, element %0d (%s)", k, OPERATIONS,
                     checkerboard ? "checkerboard" : "solid", element, element_name(element));
  endfunction

endpackage

module lpm_sram_monitor (
  input logic        men,
  input logic        wen,
  input logic        ren,
  input logic [8:0]  addr,
  input logic [63:0] din,
  input logic [63:0] dout,
  input logic        bist_en,
  input logic        bist_men,
  input logic        bist_wen,
  input logic        bist_ren,
  input logic [8:0]  bist_addr,
  input logic [63:0] bist_din
);
  import lpm_sram_pkg::*;

  localparam longint unsigned PLANT_AFTER = 1000;

  string           path;
  int              slice = -1;
  int              bank = -1;
  logic            last_bist_en = 1'b0;
  logic            last_select = 1'b0;
  bit              seen = 0;
  bit              running = 0;
  bit              broken = 0;
  int unsigned     operation = 0;
  bit              read_due = 0;
  logic [63:0]     read_expect;
  logic [8:0]      read_row;
  int unsigned     read_operation;
  int              plant_slice = -1;
  bit              planted = 0;

  // the RTL path holds g_slice[s] and memory[b], a netlist u_g_slice[s] or
  // u_memory[b]
  initial begin
    path = $sformatf("%m");
    slice = index_after(path, "slice[");
    bank = index_after(path, "memory[");
    if (slice < 0 || bank < 0)
      fail($sformatf("no slice and bank in the path %s", path));
    else
      macros_found[slice][bank]++;
    void'($value$plusargs("sram_plant=%d", plant_slice));
  end

  always @(tick) begin
    longint unsigned now;
    int slot;
    bit write;
    logic [8:0] row;
    logic [63:0] data;
    int element;
    bit checkerboard;
    bit selected;
    if (slice >= 0 && bank >= 0) begin
      now = cycle;
      slot = int'(now % DEPTH);
      pins_at[slice][bank][slot] = now;
      pin_men[slice][bank][slot] = men;
      pin_wen[slice][bank][slot] = wen;
      pin_ren[slice][bank][slot] = ren;
      pin_addr[slice][bank][slot] = addr;
      pin_din[slice][bank][slot] = din;
      pin_bist_men[slice][bank][slot] = bist_men;
      selected = men !== 1'b0 || bist_men !== 1'b0;

      if (!check_on) begin
        seen = 0;
        running = 0;
        read_due = 0;
        march_open[slice][bank] = 0;
      end else begin
        pin_cycles++;

        // port rules
        if (men !== 1'b0) begin
          pin_selects++;
          if (wen !== 1'b1 && ren !== 1'b1)
            fail($sformatf("slice %0d bank %0d: A_MEN %b with A_WEN %b and A_REN %b", slice, bank, men, wen, ren));
          if (bist_en !== 1'b0)
            fail($sformatf("slice %0d bank %0d: A_MEN %b while A_BIST_EN is %b", slice, bank, men, bist_en));
        end
        if (bist_men !== 1'b0) begin
          pin_selects++;
          if (bist_wen !== 1'b1 && bist_ren !== 1'b1)
            fail($sformatf("slice %0d bank %0d: A_BIST_MEN %b with A_BIST_WEN %b and A_BIST_REN %b", slice, bank,
                           bist_men, bist_wen, bist_ren));
          if (bist_en !== 1'b1)
            fail($sformatf("slice %0d bank %0d: A_BIST_MEN %b while A_BIST_EN is %b", slice, bank, bist_men,
                           bist_en));
        end
        if (seen && bist_en !== last_bist_en && (last_select || selected))
          fail($sformatf("slice %0d bank %0d: A_BIST_EN changed to %b in cycle %0d next to a selected cycle", slice,
                         bank, bist_en, now));

        // data of the last BIST read
        if (read_due && dout !== read_expect)
          fail($sformatf("slice %0d bank %0d: row %0d read 0x%016h in %s, expected 0x%016h", slice, bank, read_row,
                         dout, march_place(read_operation), read_expect));
        read_due = 0;

        // march c- sequence
        if (bist_men === 1'b1) begin
          if (!running) begin
            running = 1;
            broken = 0;
            operation = 0;
            march_open[slice][bank] = 1;
            march_first[slice][bank] = now;
          end
          if (!broken) begin
            march_step(operation, write, row, data, element, checkerboard);
            if (bist_wen !== write || bist_ren !== !write || bist_addr !== row || (write && bist_din !== data)) begin
              broken = 1;
              fail($sformatf("slice %0d bank %0d: %s should %s row %0d in cycle %0d, but A_BIST_WEN %b, A_BIST_REN %b, A_BIST_ADDR %0d, A_BIST_DIN 0x%016h",
                             slice, bank, march_place(operation),
                             write ? $sformatf("write 0x%016h to", data) : "read", row, now,
                             bist_wen, bist_ren, bist_addr, bist_din));
            end else if (!write) begin
              read_due = 1;
              read_expect = data;
              read_row = row;
              read_operation = operation;
            end
          end
          operation++;
          if (operation == OPERATIONS) begin
            running = 0;
            march_open[slice][bank] = 0;
            if (!broken) begin
              marches[slice][bank]++;
              march_last[slice][bank] = now;
            end
          end
        end else if (running) begin
          if (!broken)
            fail($sformatf("slice %0d bank %0d: no BIST operation in cycle %0d, where %s is due", slice, bank, now,
                           march_place(operation)));
          broken = 1;
          if (bist_en !== 1'b1) begin
            running = 0;
            march_open[slice][bank] = 0;
          end
        end
        seen = 1;
      end
      last_bist_en = bist_en;
      last_select = selected;
    end
  end

  // a read planted in a cycle in which the slice has nothing in flight, for
  // the check's own failure case
  always @(rise)
    if (slice == plant_slice && bank == 0 && !planted && check_on && cycle >= PLANT_AFTER && quiet_next[slice]) begin
      planted = 1;
      $display("sram: read planted in bank 0 of slice %0d in cycle %0d", slice, cycle + 1);
      #0.001;
      force RM_IHPSG13_1P_512x64_c2_bm_bist.A_MEN = 1'b1;
      force RM_IHPSG13_1P_512x64_c2_bm_bist.A_REN = 1'b1;
      @(rise);
      #0.001;
      release RM_IHPSG13_1P_512x64_c2_bm_bist.A_MEN;
      release RM_IHPSG13_1P_512x64_c2_bm_bist.A_REN;
    end

endmodule

module lpm_slice_watch (
  input logic        rst_n,
  input logic        key_valid,
  input logic [15:0] key_tag,
  input logic        res_valid,
  input logic [15:0] res_tag,
  input logic        upd_valid,
  input logic [10:0] upd_ptr,
  input logic [63:0] upd_data,
  input logic        bist_start,
  input logic [3:0]  bist_inject,
  input logic        bist_done,
  input logic [3:0]  bist_fail
);
  import lpm_sram_pkg::*;

  // A key taken in cycle E reads no earlier than E + READ_FIRST, and a read
  // in cycle X lets its result leave no earlier than X + READ_LAST.
  localparam int READ_FIRST = 2;
  localparam int READ_LAST = 6;
  localparam int JUDGE_DELAY = READ_LAST + 1;
  localparam int BIST_LEAD = 3;
  localparam int BIST_TAIL = 3;
  localparam int BIST_DONE = BIST_LEAD + OPERATIONS + BIST_TAIL;

  typedef struct {
    logic [15:0]     tag;
    longint unsigned start;
    longint unsigned stop;
  } key_in_flight;

  string           path;
  int              slice = -1;
  key_in_flight    keys [$];

  bit              cycle_on [DEPTH] = '{default: 0};
  longint unsigned cycle_at [DEPTH];
  bit              write_due [DEPTH] = '{default: 0};
  longint unsigned write_at [DEPTH];
  logic [1:0]      write_bank [DEPTH];
  logic [8:0]      write_row [DEPTH];
  logic [63:0]     write_data [DEPTH];

  bit              bist_active = 0;
  longint unsigned bist_from = NEVER;
  longint unsigned bist_until = NEVER;
  logic [3:0]      injected;
  int unsigned     marches_before [4];

  longint unsigned judged = 0;
  longint unsigned idle = 0;
  longint unsigned reads = 0;
  longint unsigned writes = 0;
  longint unsigned dropped = 0;
  longint unsigned bist_operations = 0;
  longint unsigned bist_runs = 0;
  longint unsigned results = 0;

  initial begin
    path = $sformatf("%m");
    slice = index_after(path, "slice[");
    if (slice < 0)
      fail($sformatf("no slice in the path %s", path));
    else
      slices_found[slice]++;
  end

  task automatic finish_bist(input longint unsigned now);
    bit complete;
    bist_active = 0;
    bist_until = now;
    bist_runs++;
    complete = 1;
    if (now != bist_from + BIST_DONE) begin
      complete = 0;
      fail($sformatf("slice %0d: bist_done %0d cycles after bist_start, expected %0d", slice, now - bist_from,
                     BIST_DONE));
    end
    for (int b = 0; b < 4; b++)
      if (marches[slice][b] != marches_before[b] + 1 || march_open[slice][b]
          || march_first[slice][b] != bist_from + BIST_LEAD
          || march_last[slice][b] != bist_from + BIST_LEAD + OPERATIONS - 1) begin
        complete = 0;
        fail($sformatf("slice %0d bank %0d: %0d complete March C- runs between bist_start in cycle %0d and bist_done in cycle %0d, expected one from cycle %0d to %0d",
                       slice, b, marches[slice][b] - marches_before[b], bist_from, now, bist_from + BIST_LEAD,
                       bist_from + BIST_LEAD + OPERATIONS - 1));
      end
    if (bist_fail !== injected) begin
      complete = 0;
      fail($sformatf("slice %0d: bist_fail %b at bist_done, but only banks %b were injected", slice, bist_fail,
                     injected));
    end
    if (complete)
      $display("sram: slice %0d ran March C- in banks 0 to 3 from cycle %0d to %0d, done %0d cycles after its start, bist_fail %b as injected",
               slice, bist_from + BIST_LEAD, bist_from + BIST_LEAD + OPERATIONS - 1, BIST_DONE, bist_fail);
  endtask

  // Every select must belong to a key, table write or BIST run in flight,
  // and in a cycle with none of them no macro may be selected.
  task automatic judge(input longint unsigned at);
    int slot;
    bit covered;
    bit due;
    bit testing;
    bit quiet;
    bit written;
    slot = int'(at % DEPTH);
    if (!cycle_on[slot] || cycle_at[slot] != at)
      return;
    covered = 0;
    foreach (keys[i]) begin
      if (keys[i].start + READ_FIRST > at)
        break;
      if (keys[i].stop >= at + READ_LAST) begin
        covered = 1;
        break;
      end
    end
    due = write_due[slot] && write_at[slot] == at;
    testing = bist_from != NEVER && bist_from <= at && at < bist_until;
    quiet = !covered && !due && !testing;
    judged++;
    if (quiet)
      idle++;
    for (int b = 0; b < 4; b++) begin
      logic men;
      logic wen;
      logic ren;
      logic bist_men;
      if (pins_at[slice][b][slot] != at) begin
        fail($sformatf("slice %0d bank %0d: no pins recorded for cycle %0d", slice, b, at));
        continue;
      end
      men = pin_men[slice][b][slot];
      wen = pin_wen[slice][b][slot];
      ren = pin_ren[slice][b][slot];
      bist_men = pin_bist_men[slice][b][slot];
      written = 0;
      if (quiet && (men !== 1'b0 || bist_men !== 1'b0)) begin
        fail($sformatf("slice %0d bank %0d: A_MEN %b, A_WEN %b, A_REN %b, A_BIST_MEN %b in idle cycle %0d, with no key, table write or BIST in flight",
                       slice, b, men, wen, ren, bist_men, at));
        continue;
      end
      if (men === 1'b1 && wen === 1'b1) begin
        writes++;
        written = 1;
        if (!due || write_bank[slot] != 2'(b))
          fail($sformatf("slice %0d bank %0d: write to row %0d in cycle %0d with no table write due", slice, b,
                         pin_addr[slice][b][slot], at));
        else if (pin_addr[slice][b][slot] !== write_row[slot] || pin_din[slice][b][slot] !== write_data[slot])
          fail($sformatf("slice %0d bank %0d: write of 0x%016h to row %0d in cycle %0d, the table write was 0x%016h to row %0d",
                         slice, b, pin_din[slice][b][slot], pin_addr[slice][b][slot], at, write_data[slot],
                         write_row[slot]));
      end else if (men === 1'b1) begin
        reads++;
        if (!covered)
          fail($sformatf("slice %0d bank %0d: read of row %0d in cycle %0d with no key in flight that may read then",
                         slice, b, pin_addr[slice][b][slot], at));
      end else if (men !== 1'b0) begin
        fail($sformatf("slice %0d bank %0d: A_MEN %b in cycle %0d", slice, b, men, at));
      end
      if (bist_men === 1'b1) begin
        bist_operations++;
        if (!testing)
          fail($sformatf("slice %0d bank %0d: A_BIST_MEN in cycle %0d with no BIST run in flight", slice, b, at));
      end else if (bist_men !== 1'b0) begin
        fail($sformatf("slice %0d bank %0d: A_BIST_MEN %b in cycle %0d", slice, b, bist_men, at));
      end
      if (due && write_bank[slot] == 2'(b) && !written)
        fail($sformatf("slice %0d bank %0d: table write to row %0d taken in cycle %0d is not made in cycle %0d", slice,
                       b, write_row[slot], at - 1, at));
    end
  endtask

  always @(tick) begin
    longint unsigned now;
    int slot;
    int next;
    bit found;
    bit waiting;
    if (slice >= 0) begin
      now = cycle;
      slot = int'(now % DEPTH);
      next = int'((now + 1) % DEPTH);
      if (!check_on || rst_n !== 1'b1) begin
        keys.delete();
        bist_active = 0;
        if (bist_until == NEVER)
          bist_until = now;
        cycle_on = '{default: 0};
        write_due = '{default: 0};
        quiet_next[slice] = 0;
      end else begin
        cycle_on[slot] = 1;
        cycle_at[slot] = now;

        // keys and results
        if (res_valid === 1'b1) begin
          results++;
          found = 0;
          foreach (keys[i])
            if (keys[i].tag == res_tag && keys[i].stop == NEVER) begin
              keys[i].stop = now;
              found = 1;
              break;
            end
          if (!found)
            fail($sformatf("slice %0d: result with tag 0x%04h in cycle %0d, and no key with that tag in flight", slice,
                           res_tag, now));
        end else if (res_valid !== 1'b0) begin
          fail($sformatf("slice %0d: res_valid %b in cycle %0d", slice, res_valid, now));
        end
        if (key_valid === 1'b1)
          keys.push_back('{tag: key_tag, start: now, stop: NEVER});
        else if (key_valid !== 1'b0)
          fail($sformatf("slice %0d: key_valid %b in cycle %0d", slice, key_valid, now));

        // bist runs
        if (bist_start === 1'b1) begin
          if (bist_active)
            fail($sformatf("slice %0d: bist_start in cycle %0d while the run of cycle %0d is in flight", slice, now,
                           bist_from));
          bist_active = 1;
          bist_from = now;
          bist_until = NEVER;
          injected = bist_inject;
          for (int b = 0; b < 4; b++)
            marches_before[b] = marches[slice][b];
        end else if (bist_active && bist_done === 1'b1) begin
          finish_bist(now);
        end else if (bist_active && now > bist_from + BIST_DONE) begin
          fail($sformatf("slice %0d: no bist_done %0d cycles after bist_start", slice, now - bist_from));
          bist_active = 0;
          bist_until = now;
        end

        // table writes are made in the next cycle, or dropped during BIST
        write_due[next] = 0;
        if (upd_valid === 1'b1) begin
          if (bist_active) begin
            dropped++;
          end else begin
            write_due[next] = 1;
            write_at[next] = now + 1;
            write_bank[next] = upd_ptr[10:9];
            write_row[next] = upd_ptr[8:0];
            write_data[next] = upd_data;
          end
        end else if (upd_valid !== 1'b0) begin
          fail($sformatf("slice %0d: upd_valid %b in cycle %0d", slice, upd_valid, now));
        end

        waiting = 0;
        foreach (keys[i])
          if (keys[i].stop == NEVER) begin
            waiting = 1;
            break;
          end
        quiet_next[slice] = !bist_active && upd_valid === 1'b0 && !waiting;

        if (now >= JUDGE_DELAY)
          judge(now - JUDGE_DELAY);
        while (keys.size() > 0 && keys[0].stop != NEVER && keys[0].stop < now)
          void'(keys.pop_front());
      end
    end
  end

  final
    if (slice >= 0)
      $display("sram: slice %0d: %0d cycles judged, %0d idle with no SRAM selected, %0d reads each with a key in flight, %0d writes each due to a table write, %0d table writes dropped during BIST, %0d BIST operations in %0d runs, %0d results, %0d keys in flight at the end",
               slice, judged, idle, reads, writes, dropped, bist_operations, bist_runs, results, keys.size());

endmodule

module lpm_sram_watch (
  input logic clk,
  input logic rst_n
);
  import lpm_sram_pkg::*;

  // pins are judged while rst_n is high after a core reset
  initial begin
    forever begin
      wait (rst_n === 1'b0);
      check_on = 0;
      wait (rst_n === 1'b1);
      check_on = 1;
    end
  end

  // Every core cycle counts, whether a slice clock runs or not. Pins are
  // read at the falling edge, so cycle n holds what the rising edge after
  // it samples.
  always @(negedge clk) begin
    cycle++;
    ->tick;
  end

  always @(posedge clk)
    ->rise;

  initial begin
    int macros;
    int slices;
    #1;
    wait (rst_n === 1'b1);
    macros = 0;
    slices = 0;
    for (int s = 0; s < 4; s++) begin
      if (slices_found[s] != 1)
        fail($sformatf("%0d monitors of slice %0d, expected 1", slices_found[s], s));
      else
        slices++;
      for (int b = 0; b < 4; b++)
        if (macros_found[s][b] != 1)
          fail($sformatf("%0d monitors at slice %0d bank %0d, expected 1", macros_found[s][b], s, b));
        else
          macros++;
    end
    $display("sram: %0d macros and %0d slices watched", macros, slices);
  end

  final
    if (lpm_tb_pkg::sram_errors == 0)
      $display("sram: %0d macro cycles checked, %0d selects, each for a read or write on the port in use", pin_cycles,
               pin_selects);

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist lpm_sram_monitor sram_monitor (
  .men       (A_MEN),
  .wen       (A_WEN),
  .ren       (A_REN),
  .addr      (A_ADDR),
  .din       (A_DIN),
  .dout      (A_DOUT),
  .bist_en   (A_BIST_EN),
  .bist_men  (A_BIST_MEN),
  .bist_wen  (A_BIST_WEN),
  .bist_ren  (A_BIST_REN),
  .bist_addr (A_BIST_ADDR),
  .bist_din  (A_BIST_DIN)
);

// the product comes from the bench define of the design file
`define LPM_WATCH_SLICE_24 lpm_slice
`define LPM_WATCH_SLICE_8 lpm_slice8
`define LPM_WATCH_SLICE(ports) `LPM_WATCH_SLICE_``ports
bind `LPM_WATCH_SLICE(`KELPFISH_PORTS) lpm_slice_watch slice_watch (
  .rst_n       (rst_n),
  .key_valid   (key_valid),
  .key_tag     (key_tag),
  .res_valid   (res_valid),
  .res_tag     (res_tag),
  .upd_valid   (upd_valid),
  .upd_ptr     (upd_ptr),
  .upd_data    (upd_data),
  .bist_start  (bist_start),
  .bist_inject (bist_inject),
  .bist_done   (bist_done),
  .bist_fail   (bist_fail)
);

bind kelpfish_lpm_tb lpm_sram_watch sram_watch (
  .clk   (clk),
  .rst_n (rst_n)
);
