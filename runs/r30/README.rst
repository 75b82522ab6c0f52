Probes of run r30
=================

Each Tcl probe is run from the checkout's root on a database of IHP's flow, for example
``FLOW_KIT=ihp FLOW_IN=build/flow/ihp/route.odb FLOW_SCAN_FREE=1 openroad -exit -no_init -threads 4
runs/r30/gap.tcl``. Their first lines say what they read and which further variables they take.

- ``stage.tcl``, ``gap.tcl``, ``nets.tcl``: the path to ``product[56]`` per stage, estimated against
  extracted, and its nets' pins' box and load.
- ``moves.tcl`` (``FLOW_A``, ``FLOW_B``), ``density.tcl``: cell moves between two databases, and
  placement density in bins.
- ``dpo.tcl`` (``DPO_ARGS``), ``eco_place.tcl`` (``SPEF_DIR``, ``MAX_MOVE``, ``ROUNDS``): the detailed
  placement optimiser, and the ECO with far-moved cells sent back.
- ``wirecap.tcl``, ``wirecap_gr.tcl``, ``layers.tcl`` (``SAMPLE``): estimated and extracted wire
  capacitance of a sample of nets, and their routed length per layer; ``spef_sample.py`` reads the
  sample's capacitance from a SPEF and ``fit_layers.py`` fits it on length per layer (their
  docstrings give the use).

They are probes, not checks: nothing in the flow or in CI runs them.
