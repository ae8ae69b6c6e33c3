# Report cut off at its first path, as if the session had stopped there
/^Startpoint:/q
