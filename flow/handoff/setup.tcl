# Level settings for the hand-off sessions, on two threads

source $::env(HANDOFF_SETUP)
set thread_count 2
