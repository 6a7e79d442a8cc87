# one removed gate left out of the frozen exceptions
s/"_28024_", //
