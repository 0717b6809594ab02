Checks of the layout stages
===========================

Each check that stops a stage was run once on a placed pool with a fault put
in by ``tests/cases/stage_faults.tcl`` (``FAULT`` is one of ``constraints``,
``endpoints``, ``supply`` and ``macro``), in the environment of the place
stage. Each exited with status 1:

.. list-table::
   :header-rows: 1

   * - fault
     - what the stage printed
   * - constraints naming a port, a pin and a path that do not exist
       (``tests/cases/constraint_matches_nothing.sdc``)
     - ``FAIL: 3 constraints in tests/cases/constraint_matches_nothing.sdc match nothing``
   * - no output delays (``tests/cases/outputs_without_delay.sdc``)
     - ``Warning: There are 361 unconstrained endpoints.`` and
       ``FAIL: unconstrained endpoints``
   * - one cell's VDD pin taken off its net
     - ``supply check: _28301_/VDD is not on a POWER net`` and
       ``FAIL: 1 supply pins unconnected``
   * - ``u_sram1`` moved below the core
     - ``macro check: u_sram1.u_macro leaves the core``,
       ``... is off the macro grid`` and ``FAIL: 2 macro faults``

The macro check also stopped the first top floorplan, whose bank abstract did
not allow the mirrored orientation::

    macro check: u_bank0 in MX, which dir_bank does not allow
    macro check: u_bank1 in MX, which dir_bank does not allow

The views stage now adds ``SYMMETRY X Y`` to each partition's abstract. The
endpoint check stopped the placement of the bank and of the top on constraints
that false-pathed ``scan_in``, which left the first flop of every chain
untimed.
