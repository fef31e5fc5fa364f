# osb_plc synthesized alone at the 1.2 GHz grade's clock, only for the proof
# that the grade's PLC ingress agrees with filler's (specification, Speed
# grades, PLC ingress). Times in ps.
create_clock -name clk -period 833.333 [get_ports clk]
