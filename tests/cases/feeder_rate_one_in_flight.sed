# Takes a new word only once the word before has its source, which slows the feeder to six cycles a word.
s/assign issue = src_slot && (|eligible);/assign issue = src_slot \&\& (|eligible) \&\& (queue_count == 3'd0);/
