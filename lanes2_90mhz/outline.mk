# The 90 MHz grade's outline, written by make lanes2-90mhz-outline from the first
# synthesis of its copy at 90 MHz, and fixed from then on.
# cell area 581271 um2, macro area 2019951 um2
export DIE_AREA = 0 0 3068 1917
export CORE_AREA = 10.0 10.0 3058.00 1907.00
