library (sample_func_ss) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1, ff);
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  voltage_map (VDD, 0.63);
  voltage_map (VSS, 0.0);
  type (bus2) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell (sample) {
    area : 116.64;
    is_macro_cell : true;
    pg_pin (VDD) {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.6;
    }
    bus (data_in) {
      bus_type : bus2;
      direction : input;
      capacitance : 0.5;
    }
    bus (data_out) {
      bus_type : bus2;
      direction : output;
      timing () {
        related_pin : "data_in";
        timing_sense : positive_unate;
        cell_rise (scalar) {
          values ("30.0");
        }
        cell_fall (scalar) {
          values ("28.0");
        }
        rise_transition (scalar) {
          values ("12.0");
        }
        fall_transition (scalar) {
          values ("10.0");
        }
      }
    }
  }
}
