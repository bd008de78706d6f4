exp-1: bank registers held in regions over their banks
======================================================

real-3 and real-4 missed setup on the directory's one-cycle path, and in both the bank logic sat west of its bank and in the column rather than in the channel at the macro pins. This run held the 190 registers of each bank to an inclusive region over its bank, widened by 8 um, and otherwise repeated real-4.

The placer treats each region as a fence of its own. The top level lost the region areas (its utilization rose from 48.5% to 57.5%), the bank regions held only their registers (3.2 to 3.7%), and the bank's compare logic, which has no register names, stayed outside them::

    [INFO GPL-0014] Region name: bank2_group.
    [INFO GPL-0019] Utilization:                     3.222 %
    [INFO GPL-0042] Number of overflowed tiles: 18067 (8.36%)
    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

After global placement the one-cycle path was 1.3 ns worse than without the regions::

    u_directory.g_bank[3].u_bank.d2_word[38]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  903.77 2351.64 -1447.86 (VIOLATED)
    worst slack max -1447.86

================================  ==========  ==========
figure after global placement     real-3      exp-1
================================  ==========  ==========
worst setup slack                 -146 ps     -1,448 ps
congestion, tiles over capacity   4.33%       8.36%
================================  ==========  ==========

The run was stopped in the resize step and the regions were taken out again. Holding the path at the pins needs its combinational cells in the same group, which the flat netlist names only by number; that is open, together with the RTL's own path (16 gates from the macro output to the D1 register).
