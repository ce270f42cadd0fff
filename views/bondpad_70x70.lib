library (bondpad_70x70) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pf);
  current_unit : "1uA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ns";
  voltage_unit : "1V";
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 1.2;

  /* A bare metal pad: no logic, no delay, no supply. */
  cell (bondpad_70x70) {
    area : 4900;
    dont_use : true;
    dont_touch : true;
    pin (pad) {
      direction : input;
      capacitance : 0.0;
    }
  }
}
