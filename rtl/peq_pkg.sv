// Design-wide sizing constants of the polarization equalizer.
package peq_pkg;

  // Complex FIR taps per branch, 2 to 4. Set from the first placed lane.
  localparam int TAPS = 2;

endpackage
