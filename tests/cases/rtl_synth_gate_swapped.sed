# Bad case for the rtl stand-in (make rtl_synth): the first two-input AND gate
# of the synthesized netlist becomes an OR gate, so some register's next
# state no longer follows the RTL and the check must fail.
0,/AND2x2_ASAP7_75t_R/s//OR2x2_ASAP7_75t_R/
