.. ------------------------------------------------------------------------------
.. README.rst    functional ECO 1 patches and bench cases
.. ------------------------------------------------------------------------------

=================
Functional ECO 1
=================

1. Files
========

Release 1.1's RTL, testbench, model and case files stay as they are, so that ``make`` rebuilds
release 1.1's database. Functional ECO 1 is the set of patches below. Release 1.2 applies the
four patches, followed by the record builder's in ``release12/``, to the copy that it lays out
anew (specification, section 11.3). ``make eco1-source`` applies them alone to a copy under
``build/eco1/src``, which ``make eco1`` synthesizes with the release's settings in the flow
variant ``eco1`` and ``eco1_insert.py`` copies into release 1.1's final database (section 4).
Release 1.2 does not use that insertion, and neither ``make signoff`` nor continuous integration
runs it or the ECO's sign-off configuration (``signoff/tls_record_engine_eco1.toml``). It was
last run at commit ``d602c0b``. The files are listed below.

.. table::

   ================================ ================================================================
   File                             Contents
   ================================ ================================================================
   ``eco1_rtl.patch``               key-installed flags in ``key_table``, refused setup in the
                                    command sequencer of ``context_controller``
   ``eco1_tb.patch``                bench and its model of the keys, new cases in existing runs
   ``eco1_model.patch``             reference model: installed flags, refused setup
   ``eco1_cases.patch``             the ``core_reset`` layout case with a refused setup
   ``tls_record_engine_eco1.json``  design file of the patched copy
   ``eco.mk``                       copy, synthesis, insertion, route, views and sign-off targets
   ``eco1_insert.py``               cone copy, sweep, placement, clock leaves and scan stitching
   ================================ ================================================================

2. Bench
========

ECO 1 gives every key handle an installed flag in ``key_table``. A ``KEY_INSTALL`` sets the flag of
its handle in the cycle of its two bank writes, and every core reset clears all 256 flags, while the
banks keep their keys. A ``SESSION_SETUP`` on a handle whose flag is clear ends without draining,
in the first cycle of its drain, with ``CMD_STATUS.ERROR`` and no action, so the session's valid
bit, its state and IV words and the counters stay as they were. An APB reset alone leaves the flags as they are.

The model keeps the flags in ``key_installed``, beside ``key_known``, which still tells whether the
bench knows the pair in the banks. ``key_install`` sets a flag and ``reset_core`` clears them all.
Every setup of the bench expects ``DONE`` when the model's flag is set and ``ERROR`` otherwise, and
a refused setup leaves the model's session unchanged. After every core reset the reset runs install
handles 77 and 78 again before a session is set up on them.

The runs that carry the new cases are listed below.

.. table::

   ============== ==========================================================================
   Run            New case
   ============== ==========================================================================
   commands       ``SESSION_SETUP`` on handle 79, which is never installed, of invalid
                  session 73 and of live session 60 inside a record of 300 bytes. Both end
                  with ``ERROR``, ``SESSION_READ`` returns the old state, the two
                  descriptors of session 73 are dropped and counted (one without a packet),
                  and session 60 finishes its record with its old key, IV and sequence
                  number. Then ``KEY_INSTALL`` of session 60's handle inside its next
                  record, which goes on with the new key, and a setup of session 74 on the
                  same handle, which is accepted. The random rounds also set up idle
                  sessions on handle 79, and on handles 4 and 5 before their first install,
                  and these setups are refused as well
   reset_core     DR-7 with setups on handles 77 and 78 refused after the reset and the
                  sessions' descriptors dropped, then both handles installed again and the
                  sessions set up. In the ``KEY_INSTALL`` sweep a setup on handle 77 after
                  each reset ends with ``ERROR`` and the session's next descriptor is
                  dropped, except after an install written once the reset had ended, whose
                  key the session then uses. In the ``SESSION_SETUP`` sweep a setup written
                  after the reset ends with ``ERROR``. Then ``rst_n`` with its third edge in
                  each ``clk`` cycle from two cycles before a ``SESSION_SETUP`` reaches the
                  core to two cycles after its end, as ``desc_ready`` shows them, each point
                  followed by a refused setup
   reset_apb      every setup on handle 77 after a point of the ``KEY_INSTALL`` and
                  ``SESSION_SETUP`` sweeps is accepted, so the flag is kept through the APB
                  reset. In a sweep over a ``SESSION_SETUP`` of session 150 on handle 79,
                  every 7.917 ns, a setup written after the reset ends with ``ERROR``, a cut
                  one reports no end, and session 150 keeps its state and traffic
   reset_both     in the ``KEY_INSTALL`` sweep the setup after each point is refused, or,
                  where the install ran after the resets, accepted with a whole pair in the
                  handle (the new or the zero key). In the ``SESSION_SETUP`` sweep a setup
                  written after the resets ends with ``ERROR``
   ============== ==========================================================================

The statements of the testbench description (``tb/README.rst``, sections 1 to 3) on keys that stay valid through a core reset now hold for an APB
reset alone. The probe of SR-5, which looks for the old or the new key and H after a cut
``KEY_INSTALL``, is made only where the setup on the handle is accepted, that is after an APB reset
and after an install that ran after both resets. After a core reset the pair in the banks can no
longer be reached, so the sweep point checks the refused setup instead.

Three released runs were trimmed to keep the twelve runs under 40 s. After a core reset in a sweep
only session 150 is set up again and checked with traffic, and session 151 returns at the end of
the sweep. The ``SESSION_READ`` sweep steps 1.833 ns instead of 0.917 ns, and the resets over the
counter snapshot handshake step 1.833 ns (38 points instead of 76).

With the RTL patch's flag read into a flop, control mutant 92 (``fits_span`` in the record
builder) survives. It is equivalent, since its term only counts at a record's first block, where
no data job exists, but the sign-off command's proof ran out of its 17 s budget on the larger
design. The same proof, given 400 s outside the command, ended proved in 17.7 s.

The bench leaves the following uncovered:

* the flag is seen only through setups, so an install cut by a core reset after its bank writes
  cannot be told from one cut before them, which leaves the flag clear as well;
* the resets in each cycle of a ``SESSION_SETUP`` are made on an idle engine, and the sweep with
  traffic steps 3.917 ns;
* with both resets together, a setup after an install that was cut off from its issuer is taken as
  either refused or accepted.

3. The Rule on Release 1.1
==========================

The ``commands`` run carries the new rule. ``make eco1-rule-on-release``
(``tests/eco/rule_on_release.sh``) builds the patched bench against release 1.1's RTL with the
sign-off command's Verilator options and runs ``commands`` with its plusargs from
``design.json``. It passes only when that run fails on the refused setup, and it fails when the
run passes or cannot be built. On release 1.1's RTL the run ends as follows.

.. code-block:: text

   ERROR commands t=13737.571ns cycle=13738: SESSION_SETUP of session 73 on handle 79 without an installed key ends with CMD_STATUS 010, expected ERROR
   ERROR commands t=13957.879ns cycle=13958: SESSION_READ of session 73: valid 1, expected 0
   BENCH FAIL commands: 131 errors

4. Insertion into Release 1.1's Database
========================================

``eco1_insert.py`` changes release 1.1's final database in the steps below, and the release's
route ECO (specification, section 11.2) then runs unchanged in the variant, followed by its
finish, GDS, views (``build/views_eco1``), sign-off and the project's own checks (``make
eco1-signoff``).

1. Registers are matched by name. A register is changed when its next-state cone in the new
   netlist reads a new register, since the new flops hold the only new state. The script stops
   if a macro input, an output port or a clock gate's enable reads a new register. The 256
   key-installed flops and the flop that holds the flag of the command's handle are new, and
   ``command_state[1]``, ``command_state[3]``, ``command_state[5]`` and ``command_error`` of the
   command sequencer are changed.
2. The cone of each changed and new register is copied from the new netlist as new cells
   (``eco1_g*``) and nets (``eco1_n*``). It reads the released nets at register outputs, macro
   outputs and ports. The new flops become SDFH scan flops under their synthesized names.
   Gates that are left without a load are swept.
3. The fillers are removed. Each new cell starts at the mean position of its neighbours and is
   legalized with every other cell locked and 2 free sites on each side, and the script stops
   if a start cell moves (``runs/eco1_r18.rst`` gives the runs with no padding and with 8 sites).
4. The new flops are grouped into clock leaves of 16 or fewer, of nearly equal size. Each group
   gets a new BUFx12 leaf buffer (``eco1_clkbuf_leaf_*``) at its centre, whose input joins the
   parent net of the nearest free leaf of the register tree. A free leaf is driven by a buffer,
   clocks flops only (besides the tree's dummy loads) and has no clock gate above it. A parent
   net takes at most four new leaves.
5. Each of the eight ``clk`` chains takes 32 or 33 new flops, at the link where they add the
   least wire, and the chain file is written anew (``scan_chains_cts.txt`` of the variant).
6. Every net whose pins changed loses its wires and global routes.
