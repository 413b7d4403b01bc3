# units: ps
# The core clock period of the 1.1 GHz grade. This is the one place where the
# project writes it: the grade's constraints in every mode, and the partition's
# port budgets, are derived from it. The 995 MHz releases keep their own files
# unchanged, so that they rebuild as released.
set core_period 909
