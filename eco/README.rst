ECO sources
===========

DC balancing is added to the signed-off chip as an engineering change. Its
behaviour is given in the Quetta-BPS specification, section DC balancing
(ECO). The frozen RTL, testbench, model, test cases and model agreement
script stay as they are, so make still rebuilds and checks the frozen chip
from them, and the ECO's source changes are kept here as patches.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - rtl.patch
     - The RTL change, a unified diff against rtl/ with paths a/rtl/... and
       b/rtl/... It touches only the register block, the sequencer, the panel
       output and the wiring between them in quetta_core.
   * - bench.patch
     - The testbench change, a unified diff against tb/ and design.json. Runs
       that have a model case print one ``LOAD`` line per plane, with the
       polarity and strobe length seen at the pins.
   * - model.patch
     - The reference model change, a unified diff against model/,
       scripts/check_model_agreement.py and tests/cases/. Each load of the
       model takes its polarity and strobe length, the agreement script
       compares the ``LOAD`` lines as well as the digests, and two cases
       describe the dc_workload and dc_balance runs (see Reference model,
       section DC balancing (ECO)).

Applying the patches
--------------------

``make eco-source`` copies rtl/, tb/, model/, tests/, design.json and
scripts/check_model_agreement.py into build/eco/src/ and applies rtl.patch,
bench.patch and then model.patch there with
``patch -p1 --forward --no-backup-if-mismatch``. A rejected hunk stops make.
The copied agreement script finds the model, the cases and design.json
beside it, so it runs the patched ones.
It then writes build/eco/design.json, the patched copy's design.json with
every path into the copied trees moved under build/eco/src/, so that
``signoff`` run from the project root reads the patched copy. The copy is
redone only when the content of the sources, the patches or flow/eco.mk
changes.

.. list-table::
   :header-rows: 1

   * - Target
     - Action
   * - ``make eco-source``
     - builds the patched copy and build/eco/design.json
   * - ``make eco-bench``
     - lock, design and bench checks of signoff/quetta_eco.toml, results in
       build/eco/signoff/bench/
   * - ``make eco-model``
     - the patched model's unit tests, then the patched agreement script on
       the logs in build/eco/signoff/bench/ that the last ``make eco-bench``
       left, which fails when they are missing
   * - ``make eco-mutants``
     - mutants on the patched copy, results in build/eco/signoff/mutants/
   * - ``make eco-coverage``
     - coverage on the patched copy, results in build/eco/signoff/coverage/

New registers
-------------

The patch adds seven flip-flops, all in the core_clk domain with the
asynchronous core reset of their neighbours. The frozen registers keep their
names. Synthesis keeps the names below, with a suffix for the flip-flop
kind (``dc_balance$_DFFE_PN0P_``, for example).

.. list-table::
   :header-rows: 1

   * - Register
     - Function
   * - ``u_core.u_registers.dc_balance``
     - CONTROL bit 1, written with RX_RESET and read back
   * - ``u_core.u_sequencer.frame_inverted``
     - frame polarity, changed over at the slot 0 load command of a red field
       while DC_BALANCE is set, true while it is clear
   * - ``u_core.u_sequencer.load_balance``
     - DC_BALANCE at the last load command, held to the next one
   * - ``u_core.u_sequencer.load_inverted``
     - the polarity that the last load command took, held to the next one
   * - ``u_core.u_panel.plane_balance``
     - ``load_balance`` of the plane whose words are going out
   * - ``u_core.u_panel.plane_inverted``
     - ``load_inverted`` of the plane whose words are going out
   * - ``u_core.u_panel.strobe_second``
     - second cycle of the transfer strobe of a plane that took DC_BALANCE set

The combinational change is one XOR on each of the 32 data bits between the
gearbox and the output register, an OR into the ``panel_xfer`` register, and
bit 1 of the CONTROL read data.
