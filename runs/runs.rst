Runs
====

Each row is one run that decided something, named by the title of its record.
Slack is setup slack at the slow corner in ``func`` mode, on estimated wires
with an ideal clock unless the stage says otherwise.
Hold before the clock tree is only indicative.
Overflow is the global placement overflow, or the global route's tracks
over capacity where the route was tried.
Both levels of both revisions have reached GDS and sign-off.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - core
   * - Lane, first placement
     - lane, ``TAPS`` = 4
     - detailed placement
     - +18.8 ps
     - 0
     - -8.4 ps
     - 0.099
     - not routed
     - 172.42 x 161.46 um
   * - Top, first placement
     - top
     - global route, failed
     - -1,599 ps
     -
     -
     - 45% of the die over capacity
     - not routed
     - 742.34 x 371.25 um
   * - Lane at TAPS 3, placement
     - lane, ``TAPS`` = 3
     - detailed placement
     - +20.6 ps
     - 0
     - -6.2 ps
     - 0.099
     - not routed
     - 159.57 x 148.77 um
   * - Top, placement with the lanes at TAPS 3
     - top
     - global route
     - +30.2 ps (+18.9 ps on the global routes)
     - 0
     -
     - 97 tracks, 102% at most
     - not routed
     - 690.93 x 358.02 um
   * - Continuous integration
     - both
     - lane placement, checks, equivalence, early sign-off
     - as the lane at ``TAPS`` = 3
     - 0
     - not run
     - 0.099
     - not routed
     - 159.57 x 148.77 um
   * - Lane at TAPS 3, first clock tree, route and GDS
     - lane, ``TAPS`` = 3
     - GDS, whole sign-off run
     - +11.1 ps (routed, extracted)
     - 0
     - +6.8 ps at FF
     - 0 gcell edges over their whole tracks, 9 into the reserve
     - 0
     - 159.57 x 148.77 um
   * - Top, first clock tree, route and GDS
     - top
     - GDS, whole sign-off run stopped in drc
     - +39.4 ps (flow's final report)
     - 0
     - +0.8 ps (flow's final report)
     - 0 gcell edges over their whole tracks, 28 into the reserve
     - 0
     - 690.93 x 358.02 um
   * - Both levels, first full pass to GDS and sign-off (second round)
     - both
     - GDS, whole sign-off run of each level
     - flat +19.0 ps
     - 0
     - flat +3.2 ps at FF
     - 0 over their whole tracks; lane 2, top 159 edges into the reserve
     - 0 at both levels
     - lane 159.52 x 148.50 um, top 690.71 x 358.02 um
   * - Closure of the first full pass (release run)
     - both
     - GDS, whole sign-off run of each level, own checks
     - flat +7.6 ps; lane +27.2 ps, top +16.1 ps
     - 0
     - flat +2.9 ps at FF (``shift``); lane +6.4 ps, top +10.2 ps
     - top 122 tracks at the last global-route pass
     - 0 at both levels
     - lane 159.52 x 148.50 um, top 690.71 x 358.02 um
   * - Release 1.0 run
     - both, both revisions
     - GDS, whole sign-off run of each level of each revision, ECO, hand-off,
       own checks
     - flat +14.5 ps; lane +27.2 ps, top +24.3 ps
     - 0
     - flat +5.8 ps at FF (``shift``); lane +6.4 ps, top +9.2 ps
     - top 170 tracks at the last global-route pass
     - 0 at both levels
     - lane 159.52 x 148.50 um, top 690.71 x 358.02 um
   * - Release 1.0 run, After the release (commits ``2a5abca``, ``172da50``)
     - both, both revisions
     - whole ``--release`` runs of every level on the release layouts
     - lane +27.2 ps; top +24.3 ps (``base``), +21.3 ps (``dwell``)
     - 0
     - lane +6.4 ps; top +9.2 ps at both
     - as release 1.0
     - 0 at both tops
     - as release 1.0
   * - Clock structure of release 1.1 (build 8, trial)
     - top
     - GDS, own checks, flat timing, ``dwell`` ECO and its own checks,
       hand-off views
     - flat +18.6 ps; flow's final report +20.3 ps
     - 0
     - flat +5.6 ps at FF (``shift``); flow's final report +4.7 ps
     - 111 tracks at the last global-route pass
     - 0
     - as release 1.0
   * - Clock structure of release 1.1, release 1.1 run (``9263ff0``, then ``9e11285``)
     - both, both revisions
     - whole runs of the lane, the top and the ``dwell`` lane; own checks of
       both revisions; the top again on ``9e11285`` with ``--only
       ir,slack,electrical,routing``
     - flat +18.6 ps; lane +27.2 ps, top +36.1 ps
     - 0
     - flat +5.6 ps at FF (``func``); lane +6.4 ps, top +2.2 ps
     - top 111 tracks at the last global-route pass
     - 0 at both levels (``9263ff0``)
     - as release 1.0
   * - Release 1.1 run (``5a7d6c9``)
     - both, both revisions
     - GDS, whole ``--release`` run of each level of each revision, ECO,
       hand-off, own checks
     - flat +18.6 ps; lane +27.2 ps, top +36.1 ps
     - 0
     - flat +5.6 ps at FF (``func``); lane +6.4 ps, top +2.2 ps
     - top 111 tracks at the last global-route pass
     - 0 at both levels
     - as release 1.0
   * - Release 1.2, trial builds 1 to 7
     - lane, and the top of builds 3 to 5
     - GDS; partial sign-off runs (``power``, ``slack``, ``ir``) of the
       lane of builds 3 to 5
     - lane +18.7 to +21.1 ps (builds 3 to 5)
     - 0
     - lane +0.6 to +5.5 ps at FF (builds 3 to 5)
     - within the router's reserve
     - 0
     - lane 156.87 x 146.07 um from build 5
   * - Release 1.2, build of ``a9aadbf``
     - both, base and ``dwell`` ECO
     - GDS, ECO, own layout checks, sign-off runs of the lane (``power``,
       ``slack``, ``ir``, ``clocks``, ``electrical``, ``placement``,
       ``routing``, ``goals``) and of the top (the same, without the
       lanes' power), records of the lane, the top and the ``dwell`` lane
       renewed, whole run of the lane (SIGNOFF PASS, 29 checks)
     - lane +30.0 ps, top +32.2 ps
     - 0
     - lane +6.4 ps, top +1.5 ps at FF
     - within the router's reserve
     - 0 at both levels
     - lane 156.87 x 146.07 um, top 680.13 x 352.62 um
   * - Saturated covariance bins, build of ``0495126``
     - both, base and ``dwell`` ECO
     - GDS, ECO, own checks, whole sign-off runs of the four levels
     - lane +30.0 ps, top +29.1 ps, ``dwell`` top +29.0 ps; flat +20.0 ps
     - 0
     - lane +6.4 ps, top +2.5 ps, ``dwell`` top +2.4 ps at FF; flat +4.3 ps
     - one edge at 11 of 11 tracks at the top, 0 over
     - 0 at both levels
     - lane 156.87 x 146.07 um, top 680.13 x 352.62 um
   * - Saturated covariance bins, top clock build of ``d77e351``
     - top, base and ``dwell`` ECO, on the lanes of ``0495126``
     - GDS, ECO, own checks (the top clock check missed by 0.4 ps at
       FF), whole sign-off run of the top (SIGNOFF PASS, 29 checks); the
       ``dwell`` top's run was cut off by the machine's shutdown
     - top +29.8 ps; flat +22.2 ps
     - 0
     - top +1.7 ps at FF; flat +3.8 ps
     - 493 edges over the adjusted capacity, 0 over the whole tracks
     - 0 at both levels
     - as ``0495126``
   * - Release 1.2 run, ``make signoff`` of ``f8fb03a`` (design sources
       of ``291fced``) from a clean checkout
     - both, base and ``dwell`` ECO
     - GDS, ECO, hand-off views, whole ``--release`` runs of the four
       levels, own checks, drop split: SIGNOFF PASS at every level (29, 30, 30, 31 checks), every own check
       passed
     - lane +30.0 ps, top +29.8 ps, ``dwell`` top +30.1 ps; flat +22.2 ps
     - 0
     - lane +6.4 ps, top +1.8 ps, ``dwell`` top +1.7 ps at FF; flat +3.5 ps
     - lane 7, top 493 edges over the adjusted capacity, 0 over the whole
       tracks
     - 0 at both levels
     - lane 156.87 x 146.07 um, top 680.13 x 352.62 um
