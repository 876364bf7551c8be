# Bad input for make procedure-check, applied to the procedure: BIST_STATUS polled for 10 us at most
s/for at most 100 us after step 3/for at most 10 us after step 3/
