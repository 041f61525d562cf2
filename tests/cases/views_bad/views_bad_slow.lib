library (views_bad_slow) {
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
      capacitance : 0.0020;
    }
    pin("rst_n") {
      direction : input;
      capacitance : 0.0010;
    }
    pin("ready") {
      direction : output;
      capacitance : 0.0010;
    }
    bus("data_in") {
      bus_type : data_in;
      direction : input;
    }
    bus("data_out") {
      bus_type : data_out;
      direction : output;
      pin("data_out[1]") {
        direction : output;
      }
      pin("data_out[0]") {
        direction : input;
      }
    }
    pin("scan_en") {
      direction : input;
      capacitance : 0.0010;
    }
    pin("test_mode") {
      direction : input;
      capacitance : 0.0010;
    }
    bus("scan_in") {
      bus_type : scan_in;
      direction : input;
    }
    bus("scan_out") {
      bus_type : scan_out;
      direction : output;
    }
  }
}
