Both levels, make signoff from a clean checkout
===============================================

``make signoff`` was run in a fresh clone of commit 576b61c with an empty build folder. It built
the tile and the top from the RTL to GDS, ran the sign-off command on the tile and then on the top,
and then the project's own checks. It took 24 minutes 24 seconds on 8 threads. Both verdicts were
SIGNOFF PASS, and the record check found both levels' figures within 2% of ``runs/signoff.csv``::

    SIGNOFF PASS rast_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS haro_rast: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own checks on the final layouts::

    vt_mix: PASS rast_tile          (SLVT 0.5%, RVT 84.7%)
    vt_mix: PASS haro_rast          (SLVT 0.0%, RVT 98.7%)
    scan_shift: haro_rast PASS, 17 chains of 1983 (15 chains), 1984, 79 flops
    FLAT func SS setup_wns_ps 7.0 setup_tns_ps 0.0 hold_wns_ps 33.1
    FLAT func FF setup_wns_ps 276.5 setup_tns_ps 0.0 hold_wns_ps 8.6
    FLAT shift SS setup_wns_ps 539.9 setup_tns_ps 0.0 hold_wns_ps 33.1
    FLAT shift FF setup_wns_ps 766.5 setup_tns_ps 0.0 hold_wns_ps 8.6
    xcheck: PASS

Flat setup inside the tiles is the thinnest margin (7.0 ps at SS), and the top's port-register skew
is 48.5 ps against sign-off's 50 ps. The SRAMs have no layout in the kit, so DRC and LVS treat them
as black boxes, and the top's DRC ran on sign-off's sample of 173 of its 864 windows.
