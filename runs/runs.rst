..
   ----------------------------------------------------------------------------
   runs.rst : table of the implementation and sign-off runs
   ----------------------------------------------------------------------------

==========================================
Enkhuizen-JFE runs
==========================================

Each run that decided something has a row in the following table and a
record of its own in this folder. WNS and TNS are setup figures at the slow
corner and hold the worst hold slack at the fast corner, in ns. Flow figures
come from the flow's own parasitics, sign-off figures from the sign-off's
extraction. Area is the report's design area (standard cells and macros, no
fill), DRC the router's violations or the sign-off deck's markers, and
overflow the number of overfilled gcells after global routing. Sign-off
rows give the functional mode's figures (the test modes' misses are in
their records), and their DRC column counts the failing rules, density and
fill rules included. The ECO's "timing" row is the timing stage's routed
result, timed with the hand-off's extraction, which gives the sign-off's
figures; its hold is the sign-off's. The release 1.3 attempts A1 to A4 are
the ECO stage's incrementally routed results, timed the same way
(``release_1_3.rst``, section 4).

===================================  ============  ======  =====  ======  ========  ===  ==========
Run                                  Stage         WNS     TNS    Hold    Overflow  DRC  Area (um2)
===================================  ============  ======  =====  ======  ========  ===  ==========
``first_placement.rst``, start       Placement     -1.638  -23.9  -0.167  --        --   1,485,943
``first_placement.rst``, boards      Placement     -1.014  -15.0  -0.144  --        --   1,495,997
``first_placement.rst``, estimates   Placement     0.449   0.000  -1.669  --        --   1,497,297
CI flow at depth 15 (``ff3133c``)    Placement     0.366   0.000  -1.670  --        --   1,500,042
``cts_port_paths.rst``, before       Clock tree    -1.545  -50.7  -1.374  --        --   1,522,638
``cts_port_paths.rst``, after        Clock tree    0.062   0.000  0.068   --        --   1,510,417
``global_route.rst``                 Global route  0.529   0.000  0.038   8         --   1,528,809
``detailed_route.rst``               Routed, ECO   0.174   0.000  0.103   --        0    1,530,885
``detailed_route.rst``, current RTL  Routed, ECO   0.373   0.000  0.103   4         0    1,527,655
``signoff_full.rst``, run 1          Sign-off      0.083   --     0.162   --        12   --
``signoff_full.rst``, run 2          Sign-off      0.330   --     0.158   --        9    --
``signoff_final.rst``, frozen        Sign-off      0.258   --     0.136   --        5    1,531,262
``supply_pads.rst``, strapped        Sign-off      0.282   --     0.139   --        5    --
``fill_density.rst``, before         Routed, ECO   0.080   0.000  0.104   5         0    1,531,262
``fill_density.rst``, after          Routed, ECO   0.331   0.000  0.093   0         0    1,541,719
``release_1_0.rst``, release 1.0     Sign-off      0.406   --     0.114   0         0    --
``release_1_1.rst``, 1.0 on 0.1.4    Sign-off      0.383   --     0.090   --        --   --
``release_1_1.rst``, routed          Routed, ECO   0.045   0.000  0.103   0         0    1,547,541
``release_1_1.rst``, release 1.1     Sign-off      0.205   --     0.105   0         0    --
``release_1_1.rst``, own commit      Sign-off      0.205   --     0.105   0         0    --
``eco_stop_resume.rst``, draft       Routed, ECO   0.045   0.000  0.104   0         0    1,558,935
``eco_stop_resume.rst``, draft       Sign-off      -0.062  -0.11  --      --        --   --
``eco_stop_resume.rst``, proved      Global route  -3.011  --     0.103   43,220    --   --
``eco_stop_resume.rst``, room 0.1    Sign-off      -0.221  --     --      0         0    --
``eco_stop_resume.rst``, room 0.3    Sign-off      -0.136  -0.41  0.088   0         0    --
``eco_stop_resume.rst``, no step     Sign-off      -0.231  --     0.091   0         0    --
``eco_stop_resume.rst``, timing      Routed, ECO   0.023   0.000  0.088   0         0    1,555,622
``release_1_2.rst``, release 1.1     Sign-off      0.205   --     0.105   0         0    --
``release_1_2.rst``, release 1.2     Sign-off      0.024   --     0.088   0         0    --
``release_1_3.rst``, A1              Routed, ECO   0.026   0.000  --      --        --   --
``release_1_3.rst``, A2              Routed, ECO   0.094   0.000  --      --        --   --
``release_1_3.rst``, A3 (rejected)   Routed, ECO   0.147   0.000  --      --        --   --
``release_1_3.rst``, A4              Routed, ECO   0.142   0.000  --      --        --   --
``release_1_3.rst``, A4              Sign-off      0.140   --     0.088   --        --   --
``release_1_3.rst``, release 1.1     Sign-off      0.205   --     0.105   0         0    --
``release_1_3.rst``, release 1.2     Sign-off      0.024   --     0.088   0         0    --
``release_1_3.rst``, release 1.3     Sign-off      0.138   --     0.088   0         0    --
``baseline_2_0.rst``, from RTL       Global route  0.305   --     0.048   0         --   --
``baseline_2_0.rst``, baseline       Sign-off      0.176   --     0.144   0         0    --
``release_2_0.rst``, gate copies     Routed, ECO   0.545   0.000  0.101   0         0    1,543,604
``release_2_0.rst``, gate copies     Sign-off      0.511   --     0.100   0         0    --
``release_2_0.rst``, whole banks     Global route  --      --     --      1         --   --
``release_2_0.rst``, Metal4 at 90%   Routed, ECO   0.558   0.000  0.146   0         0    1,534,125
``release_2_0.rst``, release 2.0     Sign-off      0.547   --     0.145   0         0    --
``release_2_1.rst``, release 2.1     Routed, ECO   0.770   0.000  0.141   0         0    1,541,352
``release_2_1.rst``, release 2.1     Sign-off      0.764   --     0.141   0         0    --
===================================  ============  ======  =====  ======  ========  ===  ==========