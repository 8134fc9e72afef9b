/* Bad input for scripts/macro_views.tcl: the file ends inside the power group of pin clk. */
library(unclosed_view) {
    leakage_power_unit : "1uW";
    cell(unclosed_view) {
        cell_leakage_power : 12.5;
        pin(addr) {
            direction : input;
        }
        pin(clk) {
            direction : input;
            internal_power(){
                rise_power(scalar) {
                    values ("1.0");
