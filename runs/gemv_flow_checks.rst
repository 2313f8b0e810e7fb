Flow checks on bad inputs
=========================

Each check that the flow makes was run once on a copy of the partition's inputs with one fault
put in, to see it fail. Every run stopped with an error, and make with it:

* A ``set_load`` on a port that does not exist stopped the floorplan stage with
  ``constraints: ... get_ports no_such_port matches nothing``.
* With ``drain_sum`` left out of the output delays, the constraint check of the floorplan stage
  found 27 output ports without a delay and stopped.
* Weight memory B moved 3 nm off the manufacturing grid stopped the floorplan stage with
  ``macro u_weight_b.u_macro is off the manufacturing grid``.
* The checksum memory placed over memory A (overlap allowed at placement) stopped it with
  ``macros u_checksum.u_macro and u_weight_a.u_macro overlap``.
* With the memories' array supply left out of the supply connections, the grid stage stopped with
  ``3 supply pins are not connected, such as u_checksum.u_macro/VDDARRAY! ...``.
* One NAND2 of the placed netlist turned into a NOR2 made the equivalence step end with a
  difference and fail.

The same checks pass on the unchanged inputs (``make ci-flow``). Unconstrained endpoints are found
by the same constraint report as the second case and were not given a fault of their own.
