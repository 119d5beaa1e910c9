Flow checks on bad inputs
=========================

The flow stops on a constraint that matches nothing, an illegal macro, an
unconnected supply and an unconstrained endpoint, and the plan check holds
the placed design to the plan. We planted one fault for each of the first
three and for the plan check, on the databases of run place-03 (commit
19f991b). The scripts are one-off and were not committed, except the plan
check's fault, which CI runs as ``make check-fault``.

A copy of the func SDC with one exception on a pin that does not exist stops
the stage that reads it:

::

   [WARNING STA-0363] pin 'no_such_register/Q' not found.
   [WARNING STA-0471] no valid objects specified for -from.
   Error: ... 2 constraints in build/lead/faults/bad_func.sdc match nothing:

A copy of the placed database with sol_g moved 130 um south onto acc_p0 and
one database unit east fails the macro check:

::

   macro problems: 2
   u_acc_p_ram0.u_macro overlaps u_sol_g_ram.u_macro
   u_sol_g_ram.u_macro is off the manufacturing grid

A copy with acc_p0 moved 400 um west, beside acc_x0 as row R5 was first
drawn, fails the plan check:

::

   FAIL macro_rows                 u_acc_p_ram0 ends at x 1877.60, not at the east edge 2277.60
   Plan check: 4 rules failed

The supply check was not seen to fail. Removing the 625 Metal5 VDD shapes
above y = 1,300 um from a copy of the grid database still gave
``[INFO PSM-0040] All shapes on net VDD are connected.``, so either the
SRAMs of row R1 are still fed through another path or check_power_grid does
not see a macro's supply pins. This stays a known weakness until the first
full pass, where the sign-off command's grid and ir checks judge the supply.
The unconstrained-endpoint check was not tried on a bad input.
