# Top LEF with an added pin
# Fails: extra
# test_mode is added on the east edge, on a free M6 track.
/^  END result_valid$/a\
  PIN test_mode\
    DIRECTION INPUT ;\
    USE SIGNAL ;\
    PORT\
      LAYER M6 ;\
        RECT  354.873 150.016 354.942 150.048 ;\
    END\
  END test_mode
