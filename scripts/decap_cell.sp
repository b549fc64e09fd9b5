Capacitance and leakage of one decoupling cell between VDD and VSS
* =============================================================================
* decap_cell.sp : capacitance and leakage of one decoupling cell
* =============================================================================
* decap_figures.py writes corner.inc (models, temperature, supply) and
* cell.inc (the kit's extracted netlist of the cell and its instance xcell)
* into the folder that the simulator runs in.

.include corner.inc
.include cell.inc

* Tolerances are set far below the leakage, which is a few picoamperes.
.options abstol=1e-18 vntol=1e-12 reltol=1e-6

vsupply vdd 0 dc {supply} ac 1

.control

* Leakage
* The supply current is resolved only to about 0.2 pA behind the models'
* 1 mOhm contacts, so the leakage is summed from each device's own gate,
* GIDL and junction currents instead.
op
let leakage_current = 0
foreach device $devices
  let leakage_current = leakage_current + abs(@{$device}[igtot]) + abs(@{$device}[igidl]) + abs(@{$device}[igisl]) + abs(@{$device}[ijsb]) + abs(@{$device}[ijdb])
end
let supply_current = -i(vsupply)
let gate_high = v($node_high)
let gate_low = v($node_low)
print leakage_current supply_current gate_high gate_low

* Capacitance at 1 MHz and at the core clock
ac lin 1 1e6 1e6
let capacitance_low = -imag(i(vsupply)) / (2 * pi * 1e6)
print capacitance_low
ac lin 1 1.06e9 1.06e9
let capacitance_clock = -imag(i(vsupply)) / (2 * pi * 1.06e9)
print capacitance_clock

.endc

.end
