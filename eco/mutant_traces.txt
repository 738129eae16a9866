# survivors of the release's mutants and the runs of the top bench whose ports each may change
# mutant  runs
7         none
18        none
29        none
