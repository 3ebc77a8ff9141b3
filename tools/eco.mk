# Team tool commands of the functional ECO

# Functional patch of a routed netlist and its proof
FUNCTIONAL_PATCH := tools/eco_patch.sh
FUNCTIONAL_PATCH_FILES := tools/eco_patch.sh tools/eco_proof.sh scripts/eco_cones.py

# Layout commands of the ECO stages that are the layout tool's own, as procedures
ECO_LAYOUT_HOOKS := tools/eco_layout.tcl
