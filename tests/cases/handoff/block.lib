/* The model of the small block in block.lef, with the bus data typed one bit short */
library (mvr_case) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  type ("data") {
    base_type : array;
    data_type : bit;
    bit_width : 7;
    bit_from : 6;
    bit_to : 0;
  }
  cell ("mvr") {
    pg_pin("VDD") {
      pg_type : primary_power;
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
    }
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("ready") {
      direction : output;
    }
    pin("valid") {
      direction : output;
    }
    bus("data") {
      bus_type : data;
      direction : input;
    }
  }
}
