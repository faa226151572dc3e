G30: the group's ECO repairs on the global routes
=================================================

``make signoff`` from a clean checkout of commit eb5d9b5 stopped in the
group's ECO round, in the path hold of ``flow/eco.tcl``::

    [ERROR RSZ-3017] insertBufferBeforeLoad: Failed to insert buffer before load for load pin 'u_port1/link_data[7]'

The net of ``u_port1/link_data[7]`` joins the group pin to the partition pin
alone, and ``flow/place.tcl`` holds every such net by ``dont_touch``;
``insert_buffer`` stops on a net so held. Commit 2711b1d makes both hold
repairs of ``flow/input_hold.tcl`` leave such nets and print the endpoints
that they leave, and commit ec36250 adds the hold repairs' case
(``make hold-repair-case``), which fails with ``FAIL path hold stopped:
RSZ-3017`` on the repairs without that test. This record is of a trial of
the mended repairs on the group itself. The machine was new, so every stage
was rebuilt from the committed files at 6 threads.

Runs
----

- P73: ``make place-port``, then ``make cts-port`` at commit ec36250. The
  partition netlist is that of commit 8e0b5fd byte for byte (md5 028969ff).
  Placement reads +13.0 ps of setup and -31.1 ps of hold at SS, the tree
  -15.5 ps and +5.0 ps, as P71 did.
- G30: ``make ABSTRACT_SOURCE=cts abstract-port``, ``make ABSTRACT_SOURCE=cts
  cts-group`` and ``make ABSTRACT_SOURCE=cts build/ipp_group/grt.odb``, so the
  group stands on views of P73's tree (mean register latency 500.9 ps at SS,
  390.0 ps at TT). Placed +57.6 ps of setup and +5.5 ps of hold at SS; after
  the tree -45.9 ps and -77.9 ps; after the global route and its setup
  repair -99.0 ps and -94.7 ps, with no overflow.

The trial
---------

The group was not routed in detail. The ECO repair stage ran on G30's
global-routed database with the global routes' estimate in place of the
extraction, by hand, in this order from the project root (the first
session is an estimate only; its script is the stage's global route and
``estimate_parasitics -global_routing -spef_file``)::

    LEVEL=ipp_group FROM=grt SPEF=build/ipp_group/trial/input.spef CORNERS=SS openroad estimate.tcl
    LEVEL=ipp_group FROM=grt SPEF=build/ipp_group/trial/input.spef CORNERS=SS PORTS=build/ipp_group/trial/ports_SS.sdc openroad flow/one_corner.tcl
    LEVEL=ipp_group FROM=grt SPEF=build/ipp_group/trial/input.spef CORNERS=FF PORTS=build/ipp_group/trial/ports_FF.sdc openroad flow/one_corner.tcl
    LEVEL=ipp_group STAGE=trial FROM=grt CORNERS="SS TT FF" openroad flow/eco.tcl

where ``estimate.tcl`` reads the database, sources ``flow/session.tcl``
and ``flow/route_capacity.tcl``, and runs ``pin_access``, ``global_route
-congestion_iterations 3 -allow_congestion`` and ``estimate_parasitics
-global_routing -spef_file $SPEF``. The repair stage ran to its end and
wrote its database. From its log:

::

    eco: setup, slew and hold
    path hold: 29 delay cells in 2 passes
    path hold: 220 endpoints missing hold are left, every pin of their paths on a net held by dont_touch:
    path hold:   u_port0/link_data[502] -26.3
    path hold:   u_port0/link_data[387] -23.0
    path hold:   u_port0/link_data[500] -22.2
    path hold:   u_port0/link_data[181] -19.9
    path hold:   u_port2/link_data[502] -19.4
    ...
    eco: after the repairs, setup -92.8 ps, hold -67.0 ps
    eco: 547 cells added, 1115 cells new, resized or moved

The 220 endpoints left are 218 ``link_data`` pins, one ``link_sop`` and one
``scan_in``: 172 at ``u_port0``, 46 at ``u_port2`` and 2 at ``u_port1``; 56
miss by more than 10 ps. Their slack is that of the session of SS, TT and FF
together, on the estimate. No cell can go on their nets, which the group
keeps as a stub behind the partition's own port buffer, so each is a hold
miss of the partition's link inputs at the group. Neither the round's route
stage (``flow/eco_route.tcl``) nor any later stage ran on the trial's
database, and none of these figures is from an extraction or from
sign-off.

Not done
--------

- The group's detailed route, its ECO round's route, finish, views and
  sign-off; ``make signoff`` as a whole.
- The partition beyond its tree in this session (P71 of the last session
  reached the detailed route with the same flow for the partition).
- Any mend of the hold misses at the partitions' link pins.
