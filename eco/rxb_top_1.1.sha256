# SHA-256 of release 1.1's final top DEF, written by make eco1-record-start
0ffbc5ac09133648e0f38c55b77b570f376a729f71fda19f5c67e28b4e622516
