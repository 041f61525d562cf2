library (views_bad_fast) {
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
