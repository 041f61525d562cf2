library (views_bad_test_mode) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  type ("data_in") {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }
  type ("data_out") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("scan_in") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("scan_out") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("views_bad") {
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pin("clk") {
      direction : input;
    }
    pin("rst_n") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
      }
    }
    pin("ready") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
      }
    }
    bus("data_in") {
      bus_type : data_in;
      direction : input;
      pin("data_in[3]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
        }
      }
      pin("data_in[2]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
        }
      }
      pin("data_in[1]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
        }
      }
      pin("data_in[0]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
        }
      }
    }
    bus("data_out") {
      bus_type : data_out;
      direction : output;
      pin("data_out[1]") {
        direction : output;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
        }
      }
      pin("data_out[0]") {
        direction : output;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
        }
      }
    }
    pin("scan_en") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
      }
    }
    pin("test_mode") {
      direction : input;
    }
    bus("scan_in") {
      bus_type : scan_in;
      direction : input;
      pin("scan_in[1]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
        }
      }
      pin("scan_in[0]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
        }
      }
    }
    bus("scan_out") {
      bus_type : scan_out;
      direction : output;
      pin("scan_out[1]") {
        direction : output;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
        }
      }
      pin("scan_out[0]") {
        direction : output;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
        }
      }
    }
  }
}
