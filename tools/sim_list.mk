# Simulator command for a file list

# Run the top $(2) of the file list $(1) in four states; exits nonzero on $error
SIM_LIST_RUN = $(SIM_RUN) -f $(1) --top $(2)
