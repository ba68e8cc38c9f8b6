Runs
====

One row per level and deciding run. Slack is setup at the slow corner in functional mode, with
the SDC's derates, on the wires of the stage reached: estimated up to the clock tree, and
extracted by the sign-off run for a routed level. Hold is the worst hold or removal slack over
both corners and, for a routed level, both modes. Overflow is the sum over gcells of the global
route estimate taken on the placed design, or of the flow's own global route once it runs.
Hold and DRC are not measured before the clock tree and routing. Area is that of the level's own cells (with the SRAMs in the
partition), and utilization is over the core outside macros and partitions. The netlist is given
by the first 12 digits of its sha256.

===  ========================  =======  =========================  ========  ========  =========  ========  ===  ==========  ===========  ============
run  id                        level    stage reached              WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC  area (um2)  utilization  netlist
===  ========================  =======  =========================  ========  ========  =========  ========  ===  ==========  ===========  ============
000  000_first_synthesis       wf_beam  synthesis                  +0.03     n/a       n/a        n/a       n/a  556,065     n/a          n/a
000  000_first_synthesis       rize_wf  synthesis                  +0.49     n/a       n/a        n/a       n/a  218,046     n/a          n/a
001  001_supply_pitch          wf_beam  detailed placement         +0.085    0         n/a        not run   n/a  1,250,496   48.5%        c63a1d525d8e
001  001_supply_pitch          rize_wf  detailed placement         +0.778    0         n/a        9,131     n/a  272,286     21.9%        c5b5863d3187
002  002_top_metal3            rize_wf  detailed placement         +0.637    0         n/a        5,599     n/a  272,286     21.9%        c5b5863d3187
003  003_band_height           wf_beam  detailed placement         -0.084    -0.406    n/a        155       n/a  1,250,783   48.5%        c63a1d525d8e
003  003_band_height           rize_wf  detailed placement         +0.907    0         n/a        707       n/a  272,467     20.2%        65c283686ae1
004  004_band_density          rize_wf  detailed placement         +1.778    0         n/a        1,307     n/a  274,492     20.3%        65c283686ae1
005  005_clock_tree            wf_beam  clock tree                 +0.322    0         +0.100     n/a       n/a  1,268,483   49.2%        c63a1d525d8e
006  006_route_signoff         wf_beam  GDS, sign-off              +0.790    0         +0.046     52        0    1,270,185   49.2%        c63a1d525d8e
008  008_top_bus_stages        rize_wf  GDS                        -0.831    -24.0     -0.006     1,102     0    311,084     23.1%        0ac8c272f8b0
009  009_top_signoff           rize_wf  sign-off                   -0.831    -24.0     -0.006     n/a       0    314,540     23.1%        0ac8c272f8b0
010  010_top_closure           rize_wf  GDS                        +0.364    0         +0.047     582       n/a  321,688     23.8%        035691eb1f4c
011  011_final_signoff         wf_beam  sign-off                   +0.790    0         +0.046     53        0    1,270,265   49.2%        c63a1d525d8e
011  011_final_signoff         rize_wf  sign-off                   +0.475    0         +0.062     697       0    317,894     23.6%        62bd42fa7d59
012  012_partition             wf_beam  GDS, sign-off              +1.425    0         +0.007     0         0    1,168,767   52.5%        7a57e7ee2cd6
012  012_partition             wf_beam  GDS with fill, sign-off    +1.425    0         +0.007     0         0    1,168,767   52.5%        7a57e7ee2cd6
013  013_clock_trunk           rize_wf  GDS, sign-off              +0.919    0         +0.056     528       0    319,721     25.1%        612f0d048f73
014  014_extra_drc             wf_beam  extra rules; density miss  n/a       n/a       n/a        n/a       0    n/a         n/a          n/a
015  015_global_route          rize_wf  global route (run 013)     n/a       n/a       n/a        528       n/a  n/a         n/a          612f0d048f73
016  016_release               wf_beam  GDS, release sign-off      +1.425    0         +0.007     0         0    1,168,767   52.5%        7a57e7ee2cd6
016  016_release               rize_wf  GDS, release sign-off      +0.919    0         +0.056     528       0    319,721     25.1%        612f0d048f73
017  017_release_drc           wf_beam  extra rules; density miss  n/a       n/a       n/a        n/a       0    n/a         n/a          n/a
017  017_release_drc           rize_wf  extra rules; density miss  n/a       n/a       n/a        n/a       0    n/a         n/a          n/a
018  018_mutants               wf_beam  bench, mutants             n/a       n/a       n/a        n/a       n/a  n/a         n/a          7a57e7ee2cd6
018  018_mutants               rize_wf  bench, mutants             n/a       n/a       n/a        n/a       n/a  n/a         n/a          612f0d048f73
019  019_density               wf_beam  GDS with decaps (e2), drc  +1.425    0         +0.007     0         0    1,168,762   52.5%        7a57e7ee2cd6
019  019_density               rize_wf  sign-off, skew miss        +1.083    0         +0.072     746       0    322,120     25.3%        deeac040e64b
020  020_release               wf_beam  GDS, release sign-off      +1.425    0         +0.007     0         0    1,168,762   52.5%        7a57e7ee2cd6
020  020_release               rize_wf  GDS, release sign-off      +1.116    0         +0.072     746       0    322,181     25.3%        deeac040e64b
021  021_derivative_trial      wf_beam  GDS, trial outline         +0.567    0         +0.100     5         0    1,273,699   51.3%        c63a1d525d8e
021  021_derivative_trial      rize_wf  global route               +0.809    0         +0.085     0         n/a  n/a         n/a          n/a
022  022_derivative_full_pass  wf_beam  GDS, sign-off, skew miss   +0.705    0         +0.089     10        0    1,275,129   52.3%        c63a1d525d8e
022  022_derivative_full_pass  rize_wf  GDS, sign-off, skew miss   +1.015    0         +0.083     4         0    n/a         n/a          86c8364a9c63
023  023_derivative_signoff    wf_beam  GDS, sign-off              +1.046    0         +0.030     10        0    1,275,129   52.3%        c63a1d525d8e
023  023_derivative_signoff    rize_wf  GDS, sign-off, skew miss   +1.268    0         +0.072     6         0    321,621     n/a          86c8364a9c63
024  024_derivative_balanced   wf_beam  GDS, sign-off              +1.102    0         +0.098     12        0    1,276,325   52.4%        c63a1d525d8e
024  024_derivative_balanced   rize_wf  GDS, sign-off              +0.859    0         +0.087     0         0    321,240     n/a          e907bf201f58
025  025_derivative_grt        wf_beam  route, attempt 1, flow     +0.967    0         +0.087     1         0    1,273,848   52.3%        c63a1d525d8e
025  025_derivative_grt        wf_beam  route, attempt 2, flow     +0.797    0         +0.092     1         0    1,273,641   52.3%        c63a1d525d8e
025  025_derivative_grt        wf_beam  global route, attempt 3    n/a       n/a       n/a        1         n/a  n/a         n/a          c63a1d525d8e
026  026_release               wf_beam  GDS, release sign-off      +1.102    0         +0.098     7         0    1,276,325   52.4%        c63a1d525d8e
026  026_release               rize_wf  GDS, release sign-off      +0.859    0         +0.087     0         0    321,240     n/a          e907bf201f58
027  027_spares                wf_beam  global route, pass 3       +0.875    0         +0.100     3         n/a  1,282,083   52.6%        c63a1d525d8e
027  027_spares                rize_wf  global route, pass 3       +0.962    0         +0.057     5         n/a  n/a         n/a          e907bf201f58
028  028_spares_closed         wf_beam  GDS, record, drc stopped   +1.140    0         +0.056     5         n/a  1,284,179   52.7%        c63a1d525d8e
028  028_spares_closed         rize_wf  GDS, record sign-off       +1.270    0         +0.092     0         n/a  335,394     n/a          95bb0ab039df
029  029_release               wf_beam  GDS, release sign-off      +1.140    0         +0.056     5         0    1,284,179   52.7%        c63a1d525d8e
029  029_release               rize_wf  GDS, release sign-off      +1.270    0         +0.092     0         0    335,394     n/a          95bb0ab039df
030  030_crossings_trial       rize_wf  trial ECO, sign-off        +1.270    0         +0.092     0         0    335,394     n/a          4ce99bfd3d0b
===  ========================  =======  =========================  ========  ========  =========  ========  ===  ==========  ===========  ============
