Runs 30 and 31: a denser grid for the top's drop
=================================================

The project's drop estimate at the bumps (``make check-ir-top``) read 3.36% on VDD and
4.59% on VSS for the top of run 29, at 262 mW, against the top's 2%. With the partitions'
power set near zero the band's own cells still gave 3.0%, so the grid between the band's
rails and M9 was the limit: the M7 straps stood 20 um apart, and only two M8 straps of each
net crossed the 40 um band.

Run 30 tried three grids in a scratch copy of commit d04251e:

======================================  ===============  ===============  ==================
Grid                                    VDD drop         VSS drop         Router violations
======================================  ===============  ===============  ==================
M7 at 20 um, M8 of 1.6 um at 20 um      3.36%            4.59%            0
M8 of 1.6 um at 5 um                    not measured     not measured     66 M8 spacing
M8 of 1 um at 5 um                      2.08%            3.05%            0
M7 at 10 um, M8 of 1 um at 5 um         1.46%            2.12%            0
the same, bumps to the die's edges      1.46%            1.50%            0
======================================  ===============  ===============  ==================

The worst VSS point had been the pins of ``u_port0``, 35 um from the nearest column of
bumps, so the bump grid now has as many columns as the die holds to the nearest pitch.
The denser M7 costs the top about 25 ps at global route (-35.5 ps after repair) and 10 ps
once routed (-7.4 ps), which the ECO stage closes (+2.9 ps in the flow's report), so the
routing stage now stops only beyond -40 ps at global route.

Run 31 is the top's sign-off of record on the denser grid, at commit d5022b0:

::

   SIGNOFF OPEN cymbal_ctp (not signed off): 26 passed; open: gatesim, power, ir; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  ====================  ====================
Figure                                 Run 29 (aa69c41)      Run 31 (d5022b0)
=====================================  ====================  ====================
Setup slack at SS                      +20.1 ps              +8.1 ps
Hold slack at FF                       +17.9 ps              +17.4 ps
Clock skew, port skew                  17.4 ps, 8.9 ps       42.4 ps, 17.8 ps
Drop at the bumps, own estimate        3.36%, 4.59%          1.46%, 1.50%
Flat timing at SS, functional          +1.9 ps               -34.7 ps
Gate-level bench in the simulator      96 of 96              96 of 96
=====================================  ====================  ====================

Flat timing now misses on the ``lkp_`` output ports. It counts the top's port budgets from
the mean clock arrival of all registers, the partitions' included, about 60 ps earlier than
the top's own mean from which sign-off counts them, and sign-off's timing passes on the
same layout. The miss stands in the sign-off pending list.
