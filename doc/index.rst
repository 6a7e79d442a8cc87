Mushroom-SRP Reply Processor
============================

The reply processor is the secondary-surveillance receiver block of an air-traffic interrogator.
It takes the sum, difference and control samples of the three-channel receiver ADC at 20 MSPS, finds pulses and their off-boresight angle, and decodes the Mode A/C and Mode S replies that fall inside the listening windows posted by the interrogation scheduler.
Each reply leaves as a 64-bit report to the target processor, and APB on its own clock loads the thresholds and the angle table.
The block, ``srp_top``, is hardened on sky130hd at a core clock of 75 MHz with eight SRAM macros, in an L-shaped outline whose notch holds the ADC, and it is signed off at the long-life grade.

.. toctree::
   :maxdepth: 2

   specification
   interface
   implementation
   eco
   integration
   design_review
   verification
   netlist_checks
