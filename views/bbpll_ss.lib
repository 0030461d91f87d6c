/* Timing view of the baseband PLL bbpll, SS corner */
library (bbpll_ss) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
  }
  default_operating_conditions : PVT_0P63V_100C;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;
  default_max_transition : 320;
  default_fanout_load : 1;
  default_cell_leakage_power : 0;

  type (trim_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
    downto : true;
  }

  cell (bbpll) {
    area : 1008;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;

    pin (ref_clk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
      max_transition : 320;
    }

    /* Straps from the always-on domain, static while the PLL runs, so no arcs */
    pin (enable) {
      direction : input;
      capacitance : 0.5;
    }
    bus (trim) {
      bus_type : trim_bus;
      direction : input;
      capacitance : 0.5;
    }

    /* clk_bb is created on this pin; it has no arc from ref_clk */
    pin (clk_out) {
      direction : output;
      max_capacitance : 40;
    }

    pin (lock) {
      direction : output;
      max_capacitance : 20;
      timing () {
        related_pin : "ref_clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (scalar) { values ("300"); }
        cell_fall (scalar) { values ("300"); }
        rise_transition (scalar) { values ("20"); }
        fall_transition (scalar) { values ("20"); }
      }
    }
  }
}
