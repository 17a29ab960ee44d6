# Run in the scratch folder after test_logic_equiv has written gold.il and gate.il.
read_rtlil gold.il
read_rtlil gate.il
equiv_make gold gate equiv
hierarchy -top equiv

# equiv_simple proves each point from the matched points before it, through one register stage,
# which is all a change of test logic should need. Induction only runs on what is left over.
equiv_simple -seq 2
equiv_induct -seq 2

tee -o equiv_status.txt equiv_status
equiv_status -assert
